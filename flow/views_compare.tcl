lassign $argv flat model optimism pessimism report uncompared

proc read_table {name} {
    set file [open $name]
    set rows {}
    foreach line [split [read -nonewline $file] \n] {
        if {[llength $line] != 6} {
            error "unparsed line in $name: $line"
        }
        lassign $line port direction - max - min
        dict set rows $port [list $direction $max $min]
    }
    close $file
    if {![dict size $rows]} {
        error "no ports in $name"
    }
    return $rows
}
set flat_rows [read_table $flat]
set model_rows [read_table $model]

# port groups, in the order of the constraints
set groups {
    stream_in {s_axis_tdata* s_axis_tkeep* s_axis_tuser* s_axis_tlast s_axis_tvalid m_axis_tready}
    stream_out {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tuser* m_axis_tlast m_axis_tvalid}
    apb_in {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}
    apb_out {apb_prdata* apb_pready apb_pslverr irq}
}
proc group_of {port} {
    foreach {group patterns} $::groups {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $group
            }
        }
    }
    return other
}

set lines {}
set failed 0
set compared 0
set worst {}
dict for {port row} $flat_rows {
    lassign $row direction flat_max flat_min
    if {![dict exists $model_rows $port]} {
        lappend lines "FAIL $port is not a pin of the timing view"
        set failed 1
        continue
    }
    lassign [dict get $model_rows $port] - model_max model_min
    set group [group_of $port]
    foreach delay {max min} flat_slack [list $flat_max $flat_min] model_slack [list $model_max $model_min] {
        if {$flat_slack eq "none" && $model_slack eq "none"} continue
        if {$delay eq "max" && $port in $uncompared} {
            lappend lines [format "not compared %s max: %s ps flat, %s ps in the view" $port $flat_slack $model_slack]
            continue
        }
        if {$flat_slack eq "none" || $model_slack eq "none"} {
            lappend lines "FAIL $port $delay: $flat_slack ps flat, $model_slack ps in the view"
            set failed 1
            continue
        }
        incr compared
        set difference [expr {$model_slack - $flat_slack}]
        set key "$group $delay"
        if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
            dict set worst $key [list $difference $port $flat_slack $model_slack]
        }
        if {$difference > $optimism || -$difference > $pessimism} {
            lappend lines [format "FAIL %s %s: %.2f ps flat, %.2f ps in the view, %+.2f ps" \
                $port $delay $flat_slack $model_slack $difference]
            set failed 1
        }
    }
}
foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] difference port flat_slack model_slack
    lappend lines [format "%s: largest difference %+.2f ps at %s, %.2f ps flat and %.2f ps in the view" \
        $key $difference $port $flat_slack $model_slack]
}
if {!$compared} {
    lappend lines "FAIL no port slack compared"
    set failed 1
}
if {!$failed} {
    lappend lines "PASS $compared port slacks, the view at most $optimism ps above and $pessimism ps below the flat timing"
}
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit $failed
