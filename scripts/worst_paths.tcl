source flow/setup.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set layout $::env(PATHS_LAYOUT)
set spef $::env(PATHS_SPEF)
set output $::env(PATHS_FILE)

# this corner's libraries alone, as sign-off times it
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

read_db $layout/$top.odb
define_scene $corner -liberty $libs
read_spef $spef
set ::clock_tree_built 1
read_sdc [mode_sdc $mode]
set_propagated_clock [all_clocks]

# worst path to each of the worst ends, with input pins so that wire and cell delays part
report_checks -path_delay max -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 -sort_by_slack -fields {input_pins} \
    -format full -digits 4 > $output.setup
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {input_pins} \
    -format full -digits 4 > $output.hold
