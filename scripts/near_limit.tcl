source flow/setup.tcl

set layout $::env(PATHS_LAYOUT)
set spef $::env(PATHS_SPEF)
set output $::env(PATHS_FILE)
set window $::env(NEAR_LIMIT_PS)

read_db $layout/$top.odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $::func_sdc
set_propagated_clock [all_clocks]

# every setup end within the window of its limit, one line each
report_checks -path_delay max -slack_max $window -group_path_count 1000000 -endpoint_path_count 1 -format end \
    > $output.ends
set count 0
set worst ""
set channel [open $output.ends]
foreach line [split [read $channel] \n] {
    if {[regexp {^\S+\s+\S+\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
        incr count
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
}
close $channel
set summary [open $output w]
puts $summary [format "near_limit: %d setup ends within %s ps of their limit at SS in func, worst %s ps" $count $window \
    [expr {$worst eq "" ? "none" : $worst}]]
close $summary
