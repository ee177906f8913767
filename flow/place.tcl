source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl

read_db $::build/floorplan/$top.odb
read_sdc $::func_sdc
parasitics
set_routing_layers -signal M2-M7 -clock M4-M7

# first placement, for the spares' domains and the chains' order
global_placement -density 0.55 -skip_io
insert_spare_groups
stitch_scan_chains

# timing-driven placement with the tree's latency estimated at the ports
global_placement -timing_driven -virtual_cts -density 0.55 -incremental

# each synchronizer's first stage goes beside its second, which sits with the logic of its clock; the placer
# pulls it toward the other domain's driver, which shortens the stages' resolution time and leaves it far from
# any spare flop of its clock
set stages {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(.+\.stage)([12])(\$.*)?$} [$inst getName] -> prefix stage]} {
        dict set stages $prefix $stage $inst
    }
}
dict for {prefix pair} $stages {
    if {[dict exists $pair 1] && [dict exists $pair 2]} {
        lassign [[dict get $pair 2] getLocation] x y
        [dict get $pair 1] setLocation $x $y
    }
}

# ports and repair
estimate_parasitics -placement
buffer_ports
# the timer gives no slew to the nets behind a constant of case analysis, while sign-off times the test controls'
# nets all the same, so they are freed for the slew and load repair, which keeps 10% inside each limit
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10
read_sdc $::func_sdc
repair_timing -setup {*}$::setup_repair -repair_tns 100
detailed_placement
optimize_mirroring

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::build/place/setup.rpt
report_checks -path_delay max -group_path_count 40 -format end > $::build/place/setup_ends.rpt
report_checks -path_delay min -group_path_count 5 > $::build/place/hold.rpt
report_wns
report_tns
report_worst_slack -min
report_design_area
report_cell_usage > $::build/place/cells.rpt

# checks
if {[catch {check_placement -verbose} message]} {
    puts "ERROR: illegal placement: $message"
    exit 1
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "ERROR: $net grid: $message"
        exit 1
    }
}

save place
