source flow/setup.tcl

read_verilog $::build/synth/$top.v
link_design $top
read_sdc $::func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# four times as long as tall, 53% of the core for macros and synthesized cells
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set height_step 2.16
set height [expr {$height_step * ceil(sqrt(($macro_area + $cell_area) / 0.53 / 4.0) / $height_step)}]
set width [expr {4.0 * $height}]
puts [format "outline: macros %.1f um2, cells %.1f um2, die %.3f x %.3f um" $macro_area $cell_area $width $height]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# macros
# columns across the strip, pins facing the core on either side, since the router reaches the fakeram pins only
# along M4 from the side they face in the kit's orientation
proc find_macro {master name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match "*$name*u_mem" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        puts "ERROR: [llength $found] instances of $master match $name"
        exit 1
    }
    return [lindex $found 0]
}

# raises the macro until its signal pins sit on M4 tracks
set m4 [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_origin [lindex [$m4 getGridPatternY 0] 0]
set m4_pitch [lindex [$m4 getGridPatternY 0] 2]
proc pin_offset {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        return [expr {($centre - $::m4_origin) % $::m4_pitch}]
    }
}

# R0 has the pins on the west side, MY on the east side
proc place_column {inst x side} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set height [[$inst getMaster] getHeight]
    set y [expr {(round($::height * $dbu) - $height) / 2}]
    $inst setOrient [expr {$side eq "west" ? "R0" : "MY"}]
    $inst setLocation [expr {round($x * $dbu)}] $y
    set shift [pin_offset $inst]
    $inst setLocation [expr {round($x * $dbu)}] [expr {$y + ($shift ? $::m4_pitch - $shift : 0)}]
    $inst setPlacementStatus FIRM
    return [expr {double([[$inst getBBox] xMax]) / $dbu}]
}

# west to east: register block and key schedule, u_secret and u_ivseq back to back, context manager,
# key pair, framer, H key pair, lanes and GHASH
set gap 1.08
set x [place_column [find_macro fakeram7_256x256 u_secret] 46.0 west]
set x [place_column [find_macro fakeram7_256x256 u_ivseq] [expr {$x + $gap}] east]
set x [place_column [find_macro fakeram_256x128 u_key0] [expr {$x + 74.0}] west]
set x [place_column [find_macro fakeram_256x128 u_key1] [expr {$x + $gap}] east]
set x [place_column [find_macro fakeram_256x128 u_hkey0] [expr {$x + 66.0}] west]
set x [place_column [find_macro fakeram_256x128 u_hkey1] [expr {$x + $gap}] east]

# every signal pin of every macro must now lie on a track
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        if {([$box yMin] + [$box yMax]) / 2 % $m4_pitch != $m4_origin % $m4_pitch} {
            puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] is off the M4 tracks"
            exit 1
        }
    }
    set box [$inst getBBox]
    puts [format "macro %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# rows, keep-outs and taps
# 2 um of the core around each macro stays free of rows for its pin escapes and grid
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

# scan flops
source flow/scan.tcl
swap_scan_flops

# power grid
source flow/pdn.tcl

# pins
# streams on their neighbours' edges in bus order from west to east and evenly spread, the rest on the west edge
proc stream_ports {prefix fields} {
    set names {}
    foreach field $fields {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[regexp "^${prefix}${field}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> bus index]} {
                lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
            }
        }
        if {![llength $bits]} {
            puts "ERROR: no port ${prefix}${field}"
            exit 1
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend names [lindex $bit 1]
        }
    }
    return $names
}

# pins spread evenly over the core between the macro columns and east of them
# a pin in front of a column reaches the logic only through the 9.84 um channel at the macros' ends, which
# overflowed under the H key pair in route_3, so no pin stands in front of a column
proc spread_pins {names edge segments} {
    set length 0.0
    foreach segment $segments {
        set length [expr {$length + [lindex $segment 1] - [lindex $segment 0]}]
    }
    set step [expr {$length / ([llength $names] + 1)}]
    set y [expr {$edge eq "north" ? $::height : 0.0}]
    set index 0
    foreach segment $segments {
        lassign $segment from to
        for {set x [expr {$from + $step / 2}]} {$x < $to && $index < [llength $names]} {set x [expr {$x + $step}]} {
            place_pin -pin_name [lindex $names $index] -layer M5 -location [list $x $y] -force_to_die_boundary
            incr index
        }
    }
    if {$index != [llength $names]} {
        puts "ERROR: [expr {[llength $names] - $index}] $edge pins left over"
        exit 1
    }
}

# handshakes at the west end, nearest the reset pin that gates s_axis_tready and m_axis_tvalid
set key1_box [[find_macro fakeram_256x128 u_key1] getBBox]
set hkey0_box [[find_macro fakeram_256x128 u_hkey0] getBBox]
set hkey1_box [[find_macro fakeram_256x128 u_hkey1] getBBox]
set margin 2.0
set segments [list \
    [list [expr {[$key1_box xMax] / double($dbu) + $margin}] [expr {[$hkey0_box xMin] / double($dbu) - $margin}]] \
    [list [expr {[$hkey1_box xMax] / double($dbu) + $margin}] [expr {$width - $margin}]]]
spread_pins [stream_ports s_axis_ {tvalid tready tlast tuser tkeep tdata}] north $segments
spread_pins [stream_ports m_axis_ {tvalid tready tlast tuser tkeep tdata}] south $segments

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# the west pins come from the table of the released layout, since the pin placer follows the netlist and
# would give another pin order after any change of the logic
set west_pins [ports_matching {apb_* irq clk rst_n pclk presetn test_mode scan_*}]
if {[info exists ::env(FLOORPLAN_PINS)]} {
    set table [open $::env(FLOORPLAN_PINS)]
    foreach line [split [read $table] \n] {
        if {$line eq "" || [string match "#*" $line]} continue
        lassign $line name direction layers x y
        if {$name in $west_pins} {
            place_pin -pin_name $name -layer $layers -location [list $x $y] -force_to_die_boundary
        }
    }
    close $table
} else {
    set_io_pin_constraint -pin_names $west_pins -region left:$margin-[expr {$height - $margin}]
    place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

save floorplan
