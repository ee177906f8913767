source flow/setup.tcl

set layout $::env(PATHS_LAYOUT)
set output $::env(PATHS_FILE)
set spef [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : ""}]

read_db $layout/$top.odb
read_sdc $::func_sdc

# a placed layout is timed on estimated wires with ideal clocks, a routed one on its parasitics
if {$spef eq ""} {
    parasitics
    estimate_parasitics -placement
} else {
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $::func_sdc
    set_propagated_clock [all_clocks]
}

# worst path of each class of the speed grade's plan, then the worst ends of every group
set classes [dict create \
    sha_round [list -from [get_cells u_keysched.u_sha.*] -to [get_cells {u_keysched.u_sha.a* u_keysched.u_sha.e*}]] \
    ghash_reduction [list -from [get_cells u_ghash.*] -to [get_cells {u_ghash.remainder* u_ghash.digit*}]] \
    flag_stage [list -to [get_pins u_context.u_ivseq.u_mem/*]] \
    m_axis_tready [list -from [get_ports m_axis_tready]] \
    rst_n [list -from [get_ports rst_n]] \
    aes_lanes [list -from [get_cells lane*.u_aes.*] -to [get_cells lane*.u_aes.*]]]
dict for {name selection} $classes {
    report_checks -path_delay max {*}$selection -group_path_count 1 -fields {input_pins} -format full -digits 4 \
        > $output.$name
}
report_checks -path_delay max -group_path_count 60 -endpoint_path_count 1 -sort_by_slack -fields {input_pins} \
    -format full -digits 4 > $output.all
