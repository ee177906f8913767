source flow/setup.tcl

# fast and typical corners beside the slow one, each library set in a scene of its own
foreach corner {FF TT} {
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
        }
    }
}
set slow_libs {}
set fast_libs {}
set typical_libs {}
foreach lib [get_libs *] {
    set name [get_name $lib]
    if {[string match *_FF_* $name]} {
        lappend fast_libs $name
    } elseif {[string match *_TT_* $name]} {
        lappend typical_libs $name
    } elseif {[string match *_SS_* $name]} {
        lappend slow_libs $name
    } else {
        lappend slow_libs $name
        lappend fast_libs $name
        lappend typical_libs $name
    }
}

read_db $::build/final/$top.odb
set ::clock_tree_built 1
file mkdir $::build/leakage
set db [ord::get_db]
set block [ord::get_db_block]

# every mode at both corners, on the parasitics that sign-off extracted from the closed layout
parasitics
read_spef -name ss $::build/signoff/full/parasitics/SS.spef
read_spef -name ff $::build/signoff/full/parasitics/FF.spef
read_spef -name tt $::build/signoff/full/parasitics/TT.spef
set modes {func shift capture}
foreach mode $modes {
    set_mode $mode
    define_scene ss_$mode -mode $mode -liberty $slow_libs -spef ss
    define_scene ff_$mode -mode $mode -liberty $fast_libs -spef ff
}
foreach mode $modes {
    read_sdc -mode $mode [mode_sdc $mode]
}

# typical corner for the power report alone
set_mode typical
define_scene tt_func -mode typical -liberty $typical_libs -spef tt
read_sdc -mode typical $::func_sdc

# slew and load limits
# the timer gives no slew to the nets behind the test controls' case analysis, which sign-off judges all the
# same, so the limits are read in a mode of their own with the functional constraints and both controls freed
set_mode limits
define_scene ss_limits -mode limits -liberty $slow_libs -spef ss
read_sdc -mode limits $::func_sdc
unset_case_analysis [get_ports {test_mode scan_en}]

# activity for the power reports
# the figures of interest are leakage, which switching hardly moves, so the inputs get the usual 10% toggle
# rate to avoid the timer's guessed default
foreach mode {func typical} {
    set_mode $mode
    set_power_activity -input -activity 0.1 -duty 0.5
}

proc worst {side corner} {
    set worst 1e30
    foreach mode $::modes {
        set worst [expr {min($worst, [worst_slack -$side -scene ${corner}_$mode])}]
    }
    return $worst
}

proc limit_slack {} {
    set_mode limits
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set slew [expr {[sta::max_slew_check_slack] / [sta::max_slew_check_limit]}]
    set load [expr {[sta::max_capacitance_check_slack] / [sta::max_capacitance_check_limit]}]
    return [list $count [expr {min($slew, $load)}]]
}

proc leakage {scene file} {
    report_power -scene $scene -digits 5 > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> total
    regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $text -> macros
    return [list [expr {$total * 1e3}] [expr {($total - $macros) * 1e3}]]
}

proc vt_counts {} {
    set counts {R 0 L 0 SL 0}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
            dict incr counts $flavour
        }
    }
    return $counts
}

# the closed layout as sign-off's parasitics give it
set start_setup [worst max ss]
set start_hold [worst min ff]
lassign [limit_slack] start_limits start_limit_share
set start_counts [vt_counts]
set start_ss [leakage ss_func $::build/leakage/power_ss_before.rpt]
set start_tt [leakage tt_func $::build/leakage/power_tt_before.rpt]
puts [format "leakage: start setup %.2f ps at SS, hold %.2f ps at FF, %d pins over a limit" \
    $start_setup $start_hold $start_limits]

# margins
# on route_3 the layout tool read setup 3.5 ps below sign-off and hold 0.3 ps above it on the same parasitics,
# so every swap keeps 5 ps of setup at SS and of hold at FF in every mode, and 10% inside each slew and load limit
set margin 5.0
set limit_margin 0.10
set setup_floor [expr {min($margin, $start_setup)}]
set hold_floor [expr {min($margin, $start_hold)}]
set limit_floor [expr {min($limit_margin, $start_limit_share)}]

proc timing_holds {} {
    expr {[worst max ss] >= $::setup_floor && [worst min ff] >= $::hold_floor && [worst min ss] >= $::hold_floor}
}

proc limits_hold {} {
    lassign [limit_slack] count share
    expr {$count <= $::start_limits && $share >= $::limit_floor}
}

# cells the swaps may take
# the clock tree's buffers and gates keep their masters, as do macros, taps, fill and cells held by dont_touch
set candidates {}
set kept_clock 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|SL)$} $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    set clock [string match ICG* $master]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock 1
        }
    }
    if {$clock} {
        incr kept_clock
        continue
    }
    if {[$inst isDoNotTouch]} continue
    set slack 1e30
    foreach pin [get_pins [$inst getName]/*] {
        set value [get_property $pin slack_max]
        if {$value ne "" && $value < $slack} {
            set slack $value
        }
    }
    lappend candidates [list $inst $slack]
}
puts "leakage: [llength $candidates] LVT and SLVT cells to try, $kept_clock clock tree cells kept"

# twins of one footprint
# a swap is made only where the twin has the same size and the same pin shapes, so no wire has to change
set twins {}
proc twin {master flavour} {
    set name [regsub {_(R|L|SL)$} [$master getName] _$flavour]
    if {[dict exists $::twins $name,[$master getName]]} {
        return [dict get $::twins $name,[$master getName]]
    }
    set other [$::db findMaster $name]
    if {$other ne "NULL" && ([$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]
                             || [pin_shapes $other] ne [pin_shapes $master])} {
        puts "leakage: $name differs from [$master getName] in size or pins, not used"
        set other NULL
    }
    dict set ::twins $name,[$master getName] $other
    return $other
}

proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    return $shapes
}

# swaps by slack
# most setup slack first, each cell to RVT or else, from SLVT, to LVT; a swap stands only if timing keeps its
# margins, and the limits are read once a group of 200 cells, which is tried again cell by cell if they fail
set swaps [open $::build/leakage/swaps.txt w]
puts $swaps "instance from to slack_ps"
set group_size 200
set candidates [lsort -real -decreasing -index 1 $candidates]
set tried 0
set swapped 0
for {set first 0} {$first < [llength $candidates]} {incr first $group_size} {
    set group [lrange $candidates $first [expr {$first + $group_size - 1}]]
    foreach per_cell {0 1} {
        set done {}
        foreach item $group {
            lassign $item inst slack
            set from [$inst getMaster]
            set flavours [expr {[string match *_SL [$from getName]] ? {R L} : {R}}]
            foreach flavour $flavours {
                set to [twin $from $flavour]
                if {$to eq "NULL"} continue
                $inst swapMaster $to
                if {[timing_holds] && (!$per_cell || [limits_hold])} {
                    lappend done [list $inst $from $to $slack]
                    break
                }
                $inst swapMaster $from
            }
        }
        if {$per_cell || [limits_hold]} break
        foreach swap $done {
            [lindex $swap 0] swapMaster [lindex $swap 1]
        }
        puts "leakage: group at [expr {$first + 1}] breaks a limit, tried again cell by cell"
    }
    foreach swap $done {
        lassign $swap inst from to slack
        puts $swaps [format "%s %s %s %s" [$inst getName] [$from getName] [$to getName] \
            [expr {$slack < 1e29 ? [format %.1f $slack] : "none"}]]
    }
    incr tried [llength $group]
    incr swapped [llength $done]
    if {$tried % 2000 < $group_size} {
        puts [format "leakage: %d of %d tried, %d swapped, setup %.2f ps, hold %.2f ps" \
            $tried [llength $candidates] $swapped [worst max ss] [worst min ff]]
    }
}
close $swaps

# the layout after the swaps
set end_setup [worst max ss]
set end_hold [worst min ff]
lassign [limit_slack] end_limits end_limit_share
set end_counts [vt_counts]
set end_ss [leakage ss_func $::build/leakage/power_ss_after.rpt]
set end_tt [leakage tt_func $::build/leakage/power_tt_after.rpt]
foreach scene {ss_func ff_func} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 > $::build/leakage/setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 5 > $::build/leakage/hold_$scene.rpt
}

set report [open $::build/leakage/leakage.rpt w]
puts $report "figure before after"
foreach flavour {R L SL} name {RVT LVT SLVT} {
    puts $report [format "%s_cells %d %d" $name [dict get $start_counts $flavour] [dict get $end_counts $flavour]]
}
puts $report [format "leakage_ss_mw %.4f %.4f" [lindex $start_ss 0] [lindex $end_ss 0]]
puts $report [format "leakage_ss_cells_mw %.4f %.4f" [lindex $start_ss 1] [lindex $end_ss 1]]
puts $report [format "leakage_tt_mw %.4f %.4f" [lindex $start_tt 0] [lindex $end_tt 0]]
puts $report [format "leakage_tt_cells_mw %.4f %.4f" [lindex $start_tt 1] [lindex $end_tt 1]]
foreach mode $modes {
    foreach corner {ss ff} {
        puts $report [format "setup_%s_%s_ps - %.2f" $mode $corner [worst_slack -max -scene ${corner}_$mode]]
        puts $report [format "hold_%s_%s_ps - %.2f" $mode $corner [worst_slack -min -scene ${corner}_$mode]]
    }
}
puts $report [format "setup_ss_ps %.2f %.2f" $start_setup $end_setup]
puts $report [format "hold_ff_ps %.2f %.2f" $start_hold $end_hold]
puts $report [format "pins_over_limit %d %d" $start_limits $end_limits]
puts $report [format "limit_share %.3f %.3f" $start_limit_share $end_limit_share]
puts $report "cells_swapped - $swapped"
close $report
puts "leakage: $swapped of [llength $candidates] cells swapped"
puts [format "leakage: SS %.4f to %.4f mW, TT %.4f to %.4f mW, setup %.2f ps at SS, hold %.2f ps at FF" \
    [lindex $start_ss 0] [lindex $end_ss 0] [lindex $start_tt 0] [lindex $end_tt 0] $end_setup $end_hold]

# no cell may move or leave its row by a swap
if {[catch {check_placement -verbose} message]} {
    puts "ERROR: illegal placement: $message"
    exit 1
}
if {![timing_holds] || ![limits_hold]} {
    puts "ERROR: the swaps leave timing or a limit past its margin"
    exit 1
}

# database, DEF and netlist go out before extraction, which drops the router's patches
save leakage

# parasitics for hand-off, as for the closed layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::build/leakage/$top.spef
