set views $::env(VIEWS)
set corner $::env(VIEWS_CORNER)
set side $::env(VIEWS_SIDE)

# flat: the netlist with its parasitics, or model: the timing view under a top that wires each pin to a port
if {$side eq "flat"} {
    source flow/views_liberty.tcl
    read_verilog $views/ktx.v
    link_design ktx
    read_spef $views/ktx_$corner.spef
    set_cmd_units -time ps -capacitance fF
    read_sdc $views/work/model_$corner.sdc
} else {
    read_liberty $views/ktx_$corner.lib

    set ports {}
    set file [open $views/ktx.v]
    set text [read $file]
    close $file
    foreach {- direction range name} [regexp -all -inline {\n\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $text] {
        lappend ports [list $direction [string trim $range] $name]
    }
    set declarations {}
    set connections {}
    foreach port $ports {
        lassign $port direction range name
        lappend declarations "  $direction $range $name;"
        lappend connections "    .$name\($name\)"
    }
    set top $views/work/compare_top_$corner.v
    set file [open $top w]
    puts $file "module ktx_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
    puts $file [join $declarations \n]
    puts $file "  ktx u_ktx (\n[join $connections ",\n"]\n  );\nendmodule"
    close $file
    read_verilog $top
    link_design ktx_top

    # the macros' own derates name cells that are inside the view
    set file [open $views/work/model_$corner.sdc]
    set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*set_timing_derate\s.*fakeram}]
    close $file
    set constraints $views/work/compare_model_$corner.sdc
    set file [open $constraints w]
    puts $file [join $lines \n]
    close $file
    set_cmd_units -time ps -capacitance fF
    read_sdc $constraints
}

# worst slack of each port on each side, or none where no path is timed
set table {}
foreach object [get_ports *] {
    set port [get_full_name $object]
    if {$port in {clk pclk}} continue
    set direction [get_property $object direction]
    set row [list $port $direction]
    foreach delay {max min} {
        set found [find_timing_paths -path_delay $delay -group_path_count 1 \
            [expr {$direction eq "input" ? "-from" : "-to"}] $object]
        set slack none
        foreach path $found {
            set value [get_property $path slack]
            if {$slack eq "none" || $value < $slack} {
                set slack $value
            }
        }
        if {$slack in {INF -INF}} {
            set slack none
        } elseif {$slack ne "none" && ![string is double -strict $slack]} {
            error "slack of $port on $delay is $slack"
        }
        lappend row $delay [expr {$slack eq "none" ? "none" : [format %.2f $slack]}]
    }
    lappend table $row
}
set file [open $::env(VIEWS_TABLE) w]
puts $file [join [lsort -index 0 $table] \n]
close $file
puts "$side $corner: [llength $table] ports"
