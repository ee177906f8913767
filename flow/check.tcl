source flow/setup.tcl

set mode $::env(MODE)
read_db build/place/$top.odb
read_sdc constraints/$mode.sdc
parasitics
estimate_parasitics -placement

# objects that check_setup lists in this mode, one a line
# a port or pin fails only if every mode leaves it unconstrained, as the test ports are timed in the test modes alone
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
set names [open build/place/unconstrained_$mode.txt w]
foreach name [lsort -unique $listed] {
    set port [get_ports -quiet $name]
    if {[llength $port] && [llength [find_timing_paths -from $port -path_delay max]]} {
        puts "bounded by a delay limit: $name"
        continue
    }
    puts $names $name
}
close $names
