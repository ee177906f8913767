set top [expr {[info exists env(SYNTH_TOP)] ? $env(SYNTH_TOP) : "ktx"}]
set build [expr {[info exists env(BUILD)] ? $env(BUILD) : "build"}]
set out [expr {[info exists env(SYNTH_OUT)] ? $env(SYNTH_OUT) : "$build/synth"}]
set libs $build/lib
set sdc [expr {[info exists env(FUNC_SDC)] ? $env(FUNC_SDC) : "constraints/func.sdc"}]
# macros of the grade, such as KTX_GRADE_1250, which set the top's parameters
set defines [expr {[info exists env(SYNTH_DEFINES)] ? $env(SYNTH_DEFINES) : ""}]
set platform $env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 8}]
file mkdir $out

set_thread_count $threads

# slow corner, rvt first for the units
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $libs/asap7sc7p5t_${group}_${vt}_SS_*.lib]
    }
}
read_liberty $libs/fakeram_256x128.lib
read_liberty $libs/fakeram7_256x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x128 fakeram7_256x256} {
    read_lef $platform/lef/$lef.lef
}

# cells kept out of the netlist
# flops without a scan twin, latches, scan flops (swapped in after the floorplan), inferred clock gates
# and the kit's weakest sizes, which crowd the pins
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
    SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# rtl from the file list
set sources {}
set list [open [expr {[info exists env(SYNTH_FILES)] ? $env(SYNTH_FILES) : "rtl/files.f"}]]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $list
foreach define $defines {
    read_rtl -define $define
}
read_rtl -top $top {*}$sources

# a second run keeps the units apart, only to count their cells
set counting [expr {[info exists env(SYNTH_UNITS)] && $env(SYNTH_UNITS)}]
if {$counting} {
    set_keep_hierarchy {ktx_framer ktx_aes_lane ktx_ghash ktx_keysched ktx_context ktx_regs}
}

# registers as written
# replicated fan-out registers and equal flags must survive, or the register-level check against the rtl fails
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# instantiated clock gates stay as written
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $gates]} {
    set_dont_touch $gates
}

if {$counting} {
    synthesize
    report_cell_usage > $out/units.txt
    report_design_area >> $out/units.txt
} else {
    synthesize -stages $out/stages
    write_netlist $out/$top.v
    report_results > $out/results.txt
    report_cell_usage > $out/cells.txt
    report_checks -path_count 20 > $out/paths.txt
    report_estimate -path_count 4 > $out/estimate.txt
    write_register_record $out/registers.tsv
}
