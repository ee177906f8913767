source flow/setup.tcl

set mode $::env(MODE)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : [mode_sdc $mode]}]
set listing [expr {[info exists ::env(CHECK_LIST)] ? $::env(CHECK_LIST) : "$::build/place/unconstrained_$mode.txt"}]
read_db $::build/place/$top.odb
read_sdc $sdc
parasitics
estimate_parasitics -placement

# objects that check_setup lists in this mode, one a line
# each must be on the mode's written list in constraints/untimed.tsv, with its reason
with_output_to_variable found {check_setup -verbose}
set listed {}
foreach line [split $found "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
        lappend listed $name
    } elseif {[string trim $line] ne ""} {
        puts $line
    }
}
# an asynchronous input has no port budget, and counts as constrained where a delay limit times its paths
set untimed {}
foreach name [lsort -unique $listed] {
    set port [get_ports -quiet $name]
    if {[llength $port] && [llength [find_timing_paths -from $port -path_delay max]]} {
        puts "bounded by a delay limit: $name"
        continue
    }
    lappend untimed $name
}

# every register data pin and output port that no constrained path reaches, as a false path or a clock
# missing in this mode leaves it, which check_setup does not list
set timed {}
foreach path [find_timing_paths -path_delay max -unconstrained -group_path_count 1000000 -endpoint_path_count 1] {
    dict set timed [get_full_name [get_property $path endpoint]] 1
}
foreach endpoint [concat [all_registers -data_pins] [all_outputs]] {
    set name [get_full_name $endpoint]
    if {![dict exists $timed $name]} {
        lappend untimed $name
    }
}

set names [open $listing w]
foreach name [lsort -unique $untimed] {
    puts $names $name
}
close $names
