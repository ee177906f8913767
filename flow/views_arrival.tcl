source flow/views_liberty.tcl
read_db $::env(VIEWS_FROM)/ktx.odb
read_spef $::env(VIEWS)/ktx_$corner.spef

# the committed constraints, whose port budgets count from the register nearest the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)

set file [open $::env(VIEWS_ARRIVAL).new w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set reference [at_mean_arrival $name]
    if {[llength $reference] != 4} {
        error "$name reaches no register through a clock tree at $corner"
    }
    set pin [lindex $reference end]
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "no rising arrival of $name at [get_full_name $pin]"
    }
    puts $file [list $name [get_full_name $pin] $early $late]
}
close $file
file rename -force $::env(VIEWS_ARRIVAL).new $::env(VIEWS_ARRIVAL)
