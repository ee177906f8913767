set platform $::env(FLOW_HOME)/platforms/asap7
set top ktx

# the grade's build folder and functional constraints; the product grade's by default
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set libs $build/lib

# a mode's constraints: func is the grade's own, and shift and capture are the same in every grade
proc mode_sdc {mode} {
    if {$mode eq "func"} {
        return $::func_sdc
    }
    return constraints/$mode.sdc
}

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x128 fakeram7_256x256} {
    read_lef $platform/lef/$lef.lef
}

# slow corner
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $libs/asap7sc7p5t_${group}_${vt}_SS_*.lib]
    }
}
read_liberty $libs/fakeram_256x128.lib
read_liberty $libs/fakeram7_256x256.lib

# a grade may keep every buffer in setup repair: at 800 ps the repair at placement took out the input buffer of
# apb_pwdata[13], and sign-off wants a buffer between each port and the logic
set setup_repair [expr {[info exists ::env(KEEP_BUFFERS)] && $::env(KEEP_BUFFERS) ? "-skip_buffer_removal" : ""}]

# kept out of repair
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*}

proc parasitics {} {
    source $::platform/setRC.tcl
    # the platform leaves the mesh layers without resistance; values from the extraction rules
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc save {stage} {
    file mkdir $::build/$stage
    write_db $::build/$stage/$::top.odb
    write_def $::build/$stage/$::top.def
    write_verilog $::build/$stage/$::top.v
}
