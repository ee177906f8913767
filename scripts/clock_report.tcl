source flow/setup.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set output $::env(CLOCK_REPORT_FILE)
set layout $::env(CLOCK_LAYOUT)

# skew over all registers and macro clock pins, as a share of each clock's period in this mode
set skew_share 0.05

# this corner's libraries alone, in a scene of their own
if {$corner ne "SS"} {
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
        }
    }
}
set libs {}
foreach lib [get_libs *] {
    set name [get_name $lib]
    if {[string match *_${corner}_* $name] || [string match fakeram* $name]} {
        lappend libs $name
    }
}

read_db $::build/$layout/$top.odb
define_scene $corner -liberty $libs
read_spef $::build/$layout/$top.spef
set ::clock_tree_built 1
read_sdc [mode_sdc $mode]
set_propagated_clock [all_clocks]

# clock-path slew limits that the mode's constraints set, by clock
set slew_limits {}
set file [open [mode_sdc $mode]]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_max_transition\s+(\S+)\s+-clock_path\s+(.+)$} $line -> limit objects]} {
        foreach clock [subst $objects] {
            dict set slew_limits [get_name $clock] $limit
        }
    }
}
close $file

# latency of a clock pin, midway between early and late, and the late arrival
proc arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        return [list [expr {($early + $late) / 2}] $late]
    }
    return {}
}

set lines {}
set failed 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]

    # registers and macros
    set latencies {}
    set missed {}
    foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
        set found [arrival $pin $name]
        if {$found eq ""} {
            lappend missed [get_full_name $pin]
            continue
        }
        lappend latencies [list {*}$found [get_full_name $pin]]
    }
    if {![llength $latencies]} {
        lappend lines "FAIL $name: no register clock pin is reached at $corner in $mode"
        set failed 1
        continue
    }
    set by_mid [lsort -real -index 0 $latencies]
    set by_late [lsort -real -index 1 $latencies]
    lassign [lindex $by_mid 0] low - low_pin
    lassign [lindex $by_mid end] high - high_pin
    lassign [lindex $by_late end] - insertion insertion_pin
    set skew [expr {$high - $low}]
    set skew_limit [expr {$skew_share * $period}]
    lappend lines [format "clock %s %s %s: %d pins, insertion %.1f ps (%s), latency %.1f to %.1f ps, skew %.1f ps, limit %.1f ps" \
        $name $corner $mode [llength $latencies] $insertion $insertion_pin $low $high $skew $skew_limit]
    lappend lines "  earliest $low_pin"
    lappend lines "  latest $high_pin"
    if {$skew > $skew_limit} {
        lappend lines [format "FAIL %s: skew %.1f ps over %.1f ps at %s in %s" $name $skew $skew_limit $corner $mode]
        set failed 1
    }
    if {[llength $missed]} {
        lappend lines "FAIL $name: [llength $missed] register clock pins not reached at $corner in $mode, first [lindex $missed 0]"
        set failed 1
    }

    # slew at every pin of the tree, where the constraints limit it
    if {![dict exists $slew_limits $name]} {
        lappend lines "  no clock-path slew limit for $name in $mode"
        continue
    }
    set limit [dict get $slew_limits $name]
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin [get_pins -hierarchical *] {
        if {$name ni [lmap item [get_property $pin clocks] {get_name $item}]} continue
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
            incr over
        }
    }
    lappend lines [format "slew %s %s %s: worst %.1f ps at %s, limit %.1f ps, %d pins over" \
        $name $corner $mode $worst $worst_pin $limit $over]
    if {$over} {
        lappend lines "FAIL $name: $over clock pins over the slew limit at $corner in $mode"
        set failed 1
    }
}

# slack in this session, for the record
foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
    }
    set worst [get_property [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0] slack]
    lappend lines [format "timing %s %s %s: worst %.1f ps, total %.1f ps over %d ends" $corner $mode \
        [expr {$side eq "max" ? "setup" : "hold"}] $worst $total [llength $paths]]
}

if {!$failed} {
    lappend lines "PASS clocks at $corner in $mode"
}
set file [open $output w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
