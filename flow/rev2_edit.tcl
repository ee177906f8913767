source flow/setup.tcl
source flow/scan.tcl

# revision 1's delivered layout, which the fingerprint check has compared with the committed one
read_db $::build/leakage/$top.odb
set db [ord::get_db]
set block [ord::get_db_block]
set patch_file [expr {[info exists ::env(REV2_PATCH)] ? $::env(REV2_PATCH) : "eco/rev2_netlist.txt"}]
set out $::build/rev2
file mkdir $out

set kinds {dff DFF inv INV buf BUF nand2 NAND2 nor2 NOR2 ao21 AO21 oa21 OA21 xor2 XOR2}
set outputs {dff QN inv Y buf Y nand2 Y nor2 Y ao21 Y oa21 Y xor2 Y}

# patch lines
set cells {}
set lines [split [read [open $patch_file]] "\n"]
foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    set words [regexp -all -inline {\S+} $line]
    lassign $words name kind
    if {![dict exists $kinds $kind]} {
        puts "ERROR: $patch_file: unknown spare kind $kind in '$line'"
        exit 1
    }
    set pins {}
    set moves {}
    foreach word [lrange $words 2 end] {
        if {[string match ">*" $word]} {
            lappend moves [string range $word 1 end]
        } elseif {[regexp {^(\w+)=(\S+)$} $word -> pin net]} {
            dict set pins $pin $net
        } else {
            puts "ERROR: $patch_file: cannot read '$word' in '$line'"
            exit 1
        }
    }
    dict set cells $name [dict create kind $kind pins $pins moves $moves]
}

proc instance_pin {text} {
    if {![regexp {^(.+)/(\w+)$} $text -> name pin]} {
        puts "ERROR: '$text' is no INSTANCE/PIN"
        exit 1
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        puts "ERROR: no pin $text in the layout"
        exit 1
    }
    return [$inst findITerm $pin]
}

# every net that the patch names, before anything changes
proc existing_net {text} {
    if {[string match "@*" $text]} {
        set net [[instance_pin [string range $text 1 end]] getNet]
    } elseif {[string match "port:*" $text]} {
        set bterm [$::block findBTerm [string range $text 5 end]]
        if {$bterm eq "NULL"} {
            puts "ERROR: no port $text"
            exit 1
        }
        set net [$bterm getNet]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            puts "ERROR: port $text has no single input buffer"
            exit 1
        }
        set buffer [[lindex $loads 0] getInst]
        set net [[$buffer findITerm Y] getNet]
    } else {
        set net [$::block findNet $text]
    }
    if {$net eq "NULL"} {
        puts "ERROR: no net $text in the layout"
        exit 1
    }
    return $net
}

set named {}
dict for {name cell} $cells {
    foreach text [concat [dict values [dict get $cell pins]] [dict get $cell moves]] {
        if {[string match "%*" $text]} {
            if {![dict exists $cells [string range $text 1 end]]} {
                puts "ERROR: $patch_file: $name reads $text, which the patch does not make"
                exit 1
            }
        } elseif {[string match ">*" $text] || [regexp {^[^@].*/\w+$} $text]} {
            instance_pin $text
        } else {
            dict set named $text [existing_net $text]
        }
    }
}

# free spares of each kind, with the clock domain of the flops
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_g\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} continue
    if {$kind eq "dff"} {
        set kind "dff:[clock_root [$inst findITerm CLK]]"
    }
    dict lappend free $kind $inst
}

# where a spare should stand: the middle of the cells on the nets that it joins
proc anchor {cell} {
    set points [anchor_points $cell]
    if {![llength $points]} {
        return $::middle
    }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc anchor_points {cell} {
    set points {}
    foreach text [concat [dict values [dict get $cell pins]] [dict get $cell moves]] {
        if {[string match "%*" $text]} continue
        if {[dict exists $::named $text]} {
            foreach iterm [[dict get $::named $text] getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend points [[$iterm getInst] getLocation]
                }
            }
        } else {
            lappend points [[[instance_pin $text] getInst] getLocation]
        }
    }
    return $points
}

# a spare joined only to other spares of the patch stands by the middle of the whole patch
set sum_x 0.0
set sum_y 0.0
set count 0
dict for {name cell} $cells {
    set points [anchor_points $cell]
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr count
    }
}
set middle [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

# a net that revision 1 wired on M5 or above
proc wired_above_m4 {net} {
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        return 0
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set layers [lmap box [$via getBoxes] {$box getTechLayer}]
        } else {
            set layers [list [$shape getTechLayer]]
        }
        foreach layer $layers {
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 4} {
                return 1
            }
        }
    }
    return 0
}

# the flop first, on a spare pclk flop next to the register block's read data, and each gate on the nearest
# free spare of its kind to the cells that it joins and the spares already taken
set taken {}
set used {}
dict for {name cell} $cells {
    set kind [dict get $cell kind]
    set pool [expr {$kind eq "dff" ? "dff:pclk" : $kind}]
    lassign [anchor $cell] x y
    dict for {other inst} $taken {
        if {[lsearch [concat [dict values [dict get $cell pins]] [dict get $cell moves]] %$other] >= 0} {
            lassign [$inst getLocation] ox oy
            set x [expr {($x + $ox) / 2.0}]
            set y [expr {($y + $oy) / 2.0}]
        }
    }
    set candidates [expr {[dict exists $free $pool] ? [dict get $free $pool] : {}}]
    # a spare flop's output runs on its scan chain, and a change may not touch that net's wire above M4, so a
    # flop whose chain net is wired there is taken only when no other is free
    if {$kind eq "dff"} {
        set low {}
        foreach inst $candidates {
            if {![wired_above_m4 [[$inst findITerm QN] getNet]]} {
                lappend low $inst
            }
        }
        if {[llength $low]} {
            set candidates $low
        }
    }
    set best NULL
    set best_distance 1e30
    foreach inst $candidates {
        if {[lsearch $used [$inst getName]] >= 0} continue
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        puts "ERROR: no free spare of kind $pool for $name"
        exit 1
    }
    dict set taken $name $best
    lappend used [$best getName]
}

# the edit
# a used spare leaves its group's tie; dont_touch is lifted for the edit and set again after it
set changed {}
proc note {net} {
    if {$net ne "NULL"} {
        dict set ::changed [$net getName] 1
    }
}
proc output_net {name} {
    set inst [dict get $::taken $name]
    set kind [dict get $::cells $name kind]
    set iterm [$inst findITerm [dict get $::outputs $kind]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block eco_$name]
        $iterm connect $net
    }
    return $net
}

set moved {}
dict for {name cell} $cells {
    foreach text [dict get $cell moves] {
        dict set moved $text [instance_pin $text]
    }
}
dict for {name inst} $taken {
    $inst setDoNotTouch 0
}
set report [open $out/spares_used.txt w]
puts $report "patch_cell spare master x_um y_um"
dict for {name cell} $cells {
    set inst [dict get $taken $name]
    set unit [$block getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    puts $report [format "%s %s %s %.3f %.3f" $name [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
    dict for {pin text} [dict get $cell pins] {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            note $old
            $iterm disconnect
        }
        if {[string match "%*" $text]} {
            set net [output_net [string range $text 1 end]]
        } else {
            set net [dict get $named $text]
        }
        $iterm connect $net
        note $net
    }
    set net [output_net $name]
    note $net
    foreach text [dict get $cell moves] {
        set iterm [dict get $moved $text]
        note [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
    }
}
close $report

# dont_touch again on the used spares and the ties
foreach name $used {
    [$block findInst $name] setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[regexp {^spare_g\d+_tie$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}

set list [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    puts $list $name
}
close $list
puts "rev2: [dict size $cells] spares used, [dict size $changed] nets changed"

write_db $out/edit.odb
write_def $out/edit.def
write_verilog $out/edit.v
