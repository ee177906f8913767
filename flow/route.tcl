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

read_db $::build/cts/$top.odb
set ::clock_tree_built 1
read_sdc $::func_sdc
define_scene ss -liberty $slow_libs
define_scene ff -liberty $fast_libs
parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $::build/route

proc summary {label} {
    foreach scene {ss ff} {
        foreach side {max min} {
            set paths [find_timing_paths -scenes $scene -path_delay $side -sort_by_slack -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0]
            set total 0.0
            foreach path $paths {
                set total [expr {$total + [get_property $path slack]}]
            }
            set worst {}
            foreach clock {clk pclk} {
                set path [lindex [find_timing_paths -scenes $scene -path_delay $side -path_group $clock -sort_by_slack] 0]
                lappend worst [format "%s %.1f" $clock [get_property $path slack]]
            }
            puts [format "timing %s %s %s worst %s ps, total %.1f ps over %d ends" $label $scene $side \
                [join $worst ", "] $total [llength $paths]]
        }
    }
}

# global route
# M2 loses a share to pin access and the rails' vias, the upper layers less
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3-M7 0.2
global_route -congestion_report_file $::build/route/congestion.rpt
estimate_parasitics -global_routing
summary global

# repair on global routes
# the timer gives no slew to the nets behind a constant of case analysis, while sign-off times the test controls'
# nets all the same, so they are freed for the slew and load repair, which keeps 10% inside each limit
global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10
read_sdc $::func_sdc
repair_timing -setup {*}$::setup_repair -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $::build/route/congestion_repaired.rpt
estimate_parasitics -global_routing
summary repaired
report_design_area
report_checks -scenes ss -path_delay max -group_path_count 5 -format full_clock_expanded > $::build/route/global_setup_ss.rpt
report_checks -scenes ff -path_delay min -group_path_count 5 -format full_clock_expanded > $::build/route/global_hold_ff.rpt

# judged before detailed routing
# global_route and its incremental end stop with an error on overflow, since neither is given -allow_congestion,
# and here each clock may miss setup by at most 5% of its period, while hold must be met
set far 0
foreach clock {clk pclk} {
    set limit [expr {-0.05 * [get_property [get_clocks $clock] period]}]
    set path [lindex [find_timing_paths -scenes ss -path_delay max -path_group $clock -sort_by_slack] 0]
    if {[get_property $path slack] < $limit} {
        puts [format "ERROR: %s misses setup by %.1f ps at global route, more than %.1f ps" $clock \
            [expr {-[get_property $path slack]}] [expr {-$limit}]]
        set far 1
    }
    set path [lindex [find_timing_paths -scenes ff -path_delay min -path_group $clock -sort_by_slack] 0]
    if {[get_property $path slack] < 0} {
        puts [format "ERROR: %s misses hold by %.1f ps at global route" $clock [expr {-[get_property $path slack]}]]
        set far 1
    }
}
if {$far} {
    exit 1
}

# antennas
# checked only where the technology LEF states rules, which the kit's does not
set rules 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        incr rules
    }
}
if {$rules > 0 && [check_antennas -report_file $::build/route/antenna_global.rpt] > 0} {
    repair_antennas -jumper_only
}

# detailed route
detailed_route -output_drc $::build/route/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antennas 0
if {$rules > 0} {
    set antennas [check_antennas -report_file $::build/route/antenna.rpt]
}

# fillers
# each threshold voltage has its own implant layer, so the fillers come in all three flavours
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
if {[catch {check_placement -verbose} message]} {
    puts "ERROR: illegal placement: $message"
    exit 1
}

# the database goes out before extraction, which drops the router's patches
# its DEF is held back until the route and the extraction have passed, so that make runs the stage again
save route
file rename -force $::build/route/$top.def $::build/route/$top.unchecked.def

# router violations
# the database stays for inspection
set violations [detailed_route_num_drvs]
puts "route: $violations router violations, $antennas antenna violations"

# timing on extracted parasitics
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    puts "ERROR: extraction refused the layout: $message"
    exit 1
}
write_spef $::build/route/$top.spef
read_spef $::build/route/$top.spef
summary extracted
report_checks -scenes ss -path_delay max -group_path_count 5 -format full_clock_expanded > $::build/route/setup_ss.rpt
report_checks -scenes ff -path_delay min -group_path_count 5 -format full_clock_expanded > $::build/route/hold_ff.rpt

if {$violations > 0 || $antennas > 0} {
    exit 1
}
file rename -force $::build/route/$top.unchecked.def $::build/route/$top.def
