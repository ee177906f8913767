source flow/setup.tcl

# fast corner beside the slow one, each library set in a scene of its own
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]] 0]
    }
}
set slow_libs {}
set fast_libs {}
foreach lib [get_libs *] {
    set name [get_name $lib]
    if {[string match *_FF_* $name]} {
        lappend fast_libs $name
    } elseif {[string match *_SS_* $name]} {
        lappend slow_libs $name
    } else {
        lappend slow_libs $name
        lappend fast_libs $name
    }
}

read_db $::build/route/$top.odb
set ::clock_tree_built 1
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $::build/eco
set block [ord::get_db_block]

# every mode at both corners, on the routed database's extracted parasitics
set modes {func shift capture}
foreach mode $modes {
    set_mode $mode
    define_scene ss_$mode -mode $mode -liberty $slow_libs
    define_scene ff_$mode -mode $mode -liberty $fast_libs
}
parasitics
read_spef $::build/route/$top.spef
foreach mode $modes {
    read_sdc -mode $mode [mode_sdc $mode]
}

# failing ends by scene, and the scenes that fail
proc failing {} {
    set found {}
    foreach mode $::modes {
        foreach corner {ss ff} {
            foreach side {max min} {
                set paths [find_timing_paths -scenes ${corner}_$mode -path_delay $side -sort_by_slack \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
                set total 0.0
                foreach path $paths {
                    set total [expr {$total + [get_property $path slack]}]
                }
                set worst [get_property [lindex [find_timing_paths -scenes ${corner}_$mode -path_delay $side \
                    -sort_by_slack] 0] slack]
                puts [format "timing %s %s %s worst %.1f ps, total %.1f ps over %d ends" $corner $mode $side \
                    $worst $total [llength $paths]]
                if {[llength $paths]} {
                    dict set found ${corner}_$mode $side [llength $paths]
                }
            }
        }
    }
    return $found
}

set before [failing]
foreach scene {ss_func ff_shift} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 > $::build/eco/setup_${scene}_before.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 5 > $::build/eco/hold_${scene}_before.rpt
}

# what the repair takes on
# slew and capacitance limits, setup only where the functional mode misses it, because the test modes run at
# 100 MHz and a setup miss there points at their constraints rather than at cells, and hold in every mode
set setup 0
set hold 0
dict for {scene sides} $before {
    if {[dict exists $sides max] && [string match *_func $scene]} {
        set setup 1
    }
    if {[dict exists $sides min]} {
        set hold 1
    }
}

# slew and load limits
# the timer gives no slew to the nets behind a constant of case analysis, which every mode puts on the test
# controls, while sign-off times them all the same, so they are freed in the functional mode for the count and
# the repair, which keeps 10% inside each limit for the difference from sign-off's extraction
set limit_margin 10
set_mode func
unset_case_analysis [get_ports {test_mode scan_en}]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set near_limit 0
foreach {slack limit} [list [sta::max_slew_check_slack] [sta::max_slew_check_limit] \
                           [sta::max_capacitance_check_slack] [sta::max_capacitance_check_limit]] {
    if {$slack < $limit * $limit_margin / 100.0} {
        set near_limit 1
    }
}
puts "eco: $limits pins over a slew or capacitance limit"
if {!$setup && !$hold && !$near_limit} {
    puts "eco: nothing to repair on the routed database"
    save eco
    exit 0
}

# cells as they stand, to find what the repair touches
set standing {}
foreach inst [$block getInsts] {
    dict set standing [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# repair
# buffers and resizing on the extracted wires, placed into the free sites around them
remove_fillers
global_route -start_incremental
if {$near_limit} {
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
}
read_sdc -mode func $::func_sdc
if {$setup} {
    repair_timing -setup {*}$::setup_repair -repair_tns 100 -skip_pin_swap
}
if {$hold} {
    repair_timing -hold -hold_margin 5
}
detailed_placement

# wires of every net whose cells were added, resized or moved
set touched {}
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $standing [$inst getName]] && [dict get $standing [$inst getName]] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $::build/eco/congestion.rpt

# detailed route of the touched nets, fillers again
detailed_route -output_drc $::build/eco/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
if {[catch {check_placement -verbose} message]} {
    puts "ERROR: illegal placement: $message"
    exit 1
}

# the database goes out before extraction, which drops the router's patches
# its DEF is held back until the route and the extraction have passed, so that make runs the stage again
save eco
file rename -force $::build/eco/$top.def $::build/eco/$top.unchecked.def

# router violations
# the database stays for inspection
set violations [detailed_route_num_drvs]
puts "eco: $violations router violations"

# timing after the repair
# an extraction that refuses the layout leaves no parasitics to judge the repair by, so it fails the stage
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    puts "ERROR: extraction refused the layout: $message"
    exit 1
}
write_spef $::build/eco/$top.spef
read_spef $::build/eco/$top.spef
failing
foreach scene {ss_func ff_shift} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 > $::build/eco/setup_${scene}_after.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 5 > $::build/eco/hold_${scene}_after.rpt
}

if {$violations > 0} {
    exit 1
}
file rename -force $::build/eco/$top.unchecked.def $::build/eco/$top.def
