lassign $argv constraints arrivals corner output
set keep_driver [expr {"-no_driving_cell" ni $argv}]

# clock, reference register and its early and late arrival, one clock a line
set file [open $arrivals]
set arrival {}
foreach line [split [read -nonewline $file] \n] {
    lassign $line clock pin early late
    dict set arrival $clock [list $pin $early $late]
}
close $file

# the mode is the file's name, less a grade's suffix such as _1250
set mode [regsub {_\d+$} [file rootname [file tail $constraints]] {}]
set lines [list "# $mode constraints of ktx with the clock arrival of the routed layout at $corner"]
set reference {}
set budgets {}
set limits {}
set file [open $constraints]
foreach line [split [read -nonewline $file] \n] {
    # the clocks are propagated, as the sourced arrival procedures made them
    if {[regexp {^\s*source\s} $line]} {
        lappend lines "set_propagated_clock \[all_clocks\]"
        continue
    }

    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
        if {![dict exists $arrival $clock]} {
            error "no arrival of $clock in $arrivals"
        }
        lassign [dict get $arrival $clock] pin early late
        dict set reference $name $clock
        lappend lines "# port budgets count from the arrival of $clock at $pin, the register nearest the mean,"
        lappend lines "# $early ps early and $late ps late"
        continue
    }

    if {[regexp {^\s*(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max\s+|-min\s+)?(\S+)\s+(.+)$} \
            $line -> command name side budget objects]} {
        if {![dict exists $reference $name] || ![string is double -strict $budget]} {
            error "cannot resolve: $line"
        }
        set clock [dict get $reference $name]
        lassign [dict get $arrival $clock] pin early late
        set sides [expr {[string trim $side] eq "" ? {-max -min} : [string trim $side]}]
        foreach side $sides {
            # the timer counts each side from the reference register's own arrival on that side, late for -max and
            # early for -min, for outputs as for inputs
            set reach [expr {$side eq "-max" ? $late : $early}]
            set delay [expr {$command eq "set_input_delay" ? $budget + $reach : $budget - $reach}]
            lappend lines [format "%s -clock %s %s %.3f %s" $command $clock $side $delay $objects]
        }
        if {"-max" in $sides} {
            lappend budgets [list $command $clock $late $objects]
        }
        continue
    }

    if {[regexp {^\s*set_max_delay\s+(\S+)\s+-ignore_clock_latency\s+(.+)$} $line -> limit rest]} {
        set from ""
        set to ""
        regexp {\-from\s+(\[get_\w+\s+[^\]]+\])} $rest -> from
        regexp {\-to\s+(\[get_\w+\s+[^\]]+\])} $rest -> to
        lappend limits [list $limit $from $to]
    }

    if {!$keep_driver && [regexp {^\s*set_driving_cell\s} $line]} {
        continue
    }
    lappend lines $line
}
close $file

# a delay limit that ignores clock latency dropped the arrival from the port budgets that it met, so the paths
# between those ports and the limit's other end get the limit less the arrival for outputs, and plus it for inputs
set tightened {}
foreach limit $limits {
    lassign $limit value from to
    foreach budget $budgets {
        lassign $budget command clock late objects
        if {$command eq "set_output_delay" && ($to eq "" || $to eq "\[get_clocks $clock\]")} {
            lappend tightened [format "set_max_delay %.3f -ignore_clock_latency -from %s -to %s" \
                [expr {$value - $late}] $from $objects]
        }
        if {$command eq "set_input_delay" && $from eq "\[get_clocks $clock\]"} {
            lappend tightened [format "set_max_delay %.3f -ignore_clock_latency -from %s%s" \
                [expr {$value + $late}] $objects [expr {$to eq "" ? "" : " -to $to"}]]
        }
    }
}
if {[llength $tightened]} {
    lappend lines "" "# delay limits between ports and the far end, where the timer counts the port budgets without the arrival"
    lappend lines {*}$tightened
}

# nothing may be left that needs the arrival procedures or names a file
foreach line $lines {
    if {[string match "#*" [string trim $line]]} continue
    if {[regexp {at_mean_arrival|reference_pin|\{\*\}|^\s*source\s|(^|\s)/[A-Za-z]} $line]} {
        error "left in the hand-off constraints: $line"
    }
}

set file [open $output w]
puts $file [join $lines \n]
close $file
