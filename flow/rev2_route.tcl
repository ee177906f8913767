source flow/setup.tcl

# the edited layout in a session of its own, read from its DEF: only changed nets are routed here, and their
# wires are then put into the edited DEF, so that every other wire stays exactly as revision 1 has it
# two passes, each a stage of its own: the join pass (flow/rev2_join.tcl) routes only the changed nets that
# revision 1 wired above M4, on the edited DEF, with every other net held; this pass then routes the other
# changed nets on the DEF with the joined nets' wires put in, holding the joined nets as fixed wires too, so
# that the router cannot move their old wire to make way for the new branches
if {![info exists pass]} {
    set pass others
}
set out $::build/rev2
read_def $out/[expr {$pass eq "joined" ? "edit.def" : "edit_joined.def"}]
parasitics
set block [ord::get_db_block]

set changed {}
foreach name [split [string trim [read [open $out/changed_nets.txt]]] "\n"] {
    dict set changed $name 1
}
set critical {}
foreach name [split [string trim [read [open $out/critical_nets.txt]]] "\n"] {
    if {$name ne "" && ![string match "#*" $name]} {
        dict set critical $name 1
    }
}

set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]

# every shape of a net on the layers from V4 up, as "layer x0 y0 x1 y1", vias by their boxes
proc upper_shapes {net} {
    set found {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $found
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[upper_layer $layer]} {
                    lappend found [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                }
            }
        } elseif {[upper_layer [$shape getTechLayer]]} {
            lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort -unique $found]
}

# M5 and above, and the cuts from V4 up, which revision 2 keeps
proc upper_layer {layer} {
    if {[$layer getType] eq "ROUTING"} {
        return [expr {[$layer getRoutingLevel] > 4}]
    }
    if {[$layer getType] eq "CUT"} {
        set above [$layer getUpperLayer]
        return [expr {$above ne "NULL" && [$above getRoutingLevel] > 4}]
    }
    return 0
}

# a changed net that revision 1 wired above M4 keeps all its old wire, and the router only adds the branches
# to its new pins; the shapes from V4 up are recorded here and must come out of the routing unchanged
# the nets that this pass routes: the joined ones in the join pass, the other changed nets in this one
set joined {}
set route {}
if {$pass eq "joined"} {
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set shapes [upper_shapes $net]
        if {[llength $shapes] > 0} {
            dict set joined $name $shapes
            dict set route $name 1
            puts [format "rev2: changed net %s keeps its wire, with %d shapes from V4 up" $name [llength $shapes]]
        }
    }
} else {
    set earlier {}
    foreach name [split [string trim [read [open $out/joined_nets.txt]]] "\n"] {
        dict set earlier $name 1
    }
    foreach name [dict keys $changed] {
        if {![dict exists $earlier $name] && [$block findNet $name] ne "NULL"} {
            dict set route $name 1
        }
    }
    puts [format "rev2: %d joined nets were routed in the join pass and are held here" [dict size $earlier]]
}
if {[dict size $route] == 0} {
    puts "rev2: no net to route in the $pass pass"
    close [open $out/[expr {$pass eq "joined" ? "joined_nets.txt" : "routed_nets.txt"}] w]
    write_def $out/[expr {$pass eq "joined" ? "routed_joined.def" : "routed_changes.def"}]
    return
}

# held nets
# the router moves routed neighbours and clock trunks to make way, so every net but the ones of this pass
# becomes a special net with its shapes as fixed wires, which it must route around
set held 0
set shapes 0
set keepouts {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $route [$net getName]]} continue
    set wire [$net getWire]
    # a changed net of the routing pass is left out of the join pass: its old wire may still reach a pin that
    # the edit moved to another net, as a tie's does, and that pass routes it again
    if {$pass eq "joined" && [dict exists $changed [$net getName]]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        continue
    }
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            if {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getVia] $x $y NONE
            }
        } else {
            set layer [$shape getTechLayer]
            odb::dbSBox_create $special $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            if {[dict exists $critical [$net getName]]} {
                lappend keepouts [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts [format "rev2: %d nets held as fixed wires, %d shapes, %d changed nets to route in this pass" $held $shapes \
    [dict size $route]]

# the tracks beside clk nets that had under 15 ps of setup at SS in revision 1 stay empty, since a new wire
# there adds coupling that no resizing can repay in a metal-only change
# only within 20 um of the changed nets' cells, where their wires can run: elsewhere a strip would meet held
# wires of other nets, which the router counts as violations of this session alone
set reach [expr {20 * [$block getDbUnitsPerMicron]}]
set area_x0 1e30
set area_y0 1e30
set area_x1 -1e30
set area_y1 -1e30
foreach name [dict keys $changed] {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        set area_x0 [expr {min($area_x0, [$box xMin] - $reach)}]
        set area_y0 [expr {min($area_y0, [$box yMin] - $reach)}]
        set area_x1 [expr {max($area_x1, [$box xMax] + $reach)}]
        set area_y1 [expr {max($area_y1, [$box yMax] + $reach)}]
    }
}
set blocked 0
foreach keepout $keepouts {
    lassign $keepout layer x0 y0 x1 y1
    if {[$layer getName] ni {M2 M3 M4}} continue
    if {$x1 < $area_x0 || $x0 > $area_x1 || $y1 < $area_y0 || $y0 > $area_y1} continue
    set pitch [$layer getPitch]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        odb::dbObstruction_create $block $layer $x0 [expr {$y1 + 1}] $x1 [expr {$y1 + $pitch}]
        odb::dbObstruction_create $block $layer $x0 [expr {$y0 - $pitch}] $x1 [expr {$y0 - 1}]
    } else {
        odb::dbObstruction_create $block $layer [expr {$x1 + 1}] $y0 [expr {$x1 + $pitch}] $y1
        odb::dbObstruction_create $block $layer [expr {$x0 - $pitch}] $y0 [expr {$x0 - 1}] $y1
    }
    incr blocked 2
}
puts [format "rev2: %d critical clk nets, %d track strips kept free beside them within %.1f %.1f to %.1f %.1f um" \
    [dict size $critical] $blocked [expr {$area_x0 / $reach * 20}] [expr {$area_y0 / $reach * 20}] [expr {$area_x1 / $reach * 20}] \
    [expr {$area_y1 / $reach * 20}]]

# a joined net's old wire reaches up to its highest layer, so the router works up to there; within the reach of
# the changed nets' cells, those upper layers and cuts are blocked except over the joined nets' own shapes
# (each opening is the shape grown so that no new wire fits beside it), and the new
# branches stay on M2 to M4
proc area_less_holes {x0 y0 x1 y1 holes} {
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        lappend xs [expr {max($x0, min($x1, $hx0))}] [expr {max($x0, min($x1, $hx1))}]
        lappend ys [expr {max($y0, min($y1, $hy0))}] [expr {max($y0, min($y1, $hy1))}]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set rects {}
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set ya [lindex $ys $j]
        set yb [lindex $ys [expr {$j + 1}]]
        set start {}
        for {set i 0} {$i < [llength $xs] - 1} {incr i} {
            set xa [lindex $xs $i]
            set xb [lindex $xs [expr {$i + 1}]]
            set open 0
            foreach hole $holes {
                lassign $hole hx0 hy0 hx1 hy1
                if {$xa >= $hx0 && $xb <= $hx1 && $ya >= $hy0 && $yb <= $hy1} {
                    set open 1
                    break
                }
            }
            if {!$open && $start eq ""} {
                set start $xa
            } elseif {$open && $start ne ""} {
                lappend rects [list $start $ya $xa $yb]
                set start {}
            }
        }
        if {$start ne ""} {
            lappend rects [list $start $ya [lindex $xs end] $yb]
        }
    }
    return $rects
}

set top_level 4
dict for {name shapes} $joined {
    foreach item $shapes {
        set layer [[ord::get_db_tech] findLayer [lindex $item 0]]
        if {[$layer getType] eq "ROUTING"} {
            set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
        }
    }
}
set top_layer M$top_level
set obstructions 0
if {$top_level > 4} {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {![upper_layer $layer]} continue
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} continue
        if {[$layer getType] eq "CUT" && [[$layer getUpperLayer] getRoutingLevel] > $top_level} continue
        # a cut's opening grows by the pitch of the metal above it; a metal's grows across its direction by
        # one pitch less one unit, so that no wire fits on the next track, and along it by three pitches, which
        # keeps the old line ends clear of the end-of-line rules
        if {[$layer getType] eq "CUT"} {
            set grow_x [[$layer getUpperLayer] getPitch]
            set grow_y $grow_x
        } elseif {[$layer getDirection] eq "HORIZONTAL"} {
            set grow_x [expr {3 * [$layer getPitch]}]
            set grow_y [expr {[$layer getPitch] - 1}]
        } else {
            set grow_x [expr {[$layer getPitch] - 1}]
            set grow_y [expr {3 * [$layer getPitch]}]
        }
        set holes {}
        dict for {name shapes} $joined {
            foreach item $shapes {
                lassign $item layer_name hx0 hy0 hx1 hy1
                if {$layer_name eq [$layer getName]} {
                    lappend holes [list [expr {$hx0 - $grow_x}] [expr {$hy0 - $grow_y}] [expr {$hx1 + $grow_x}] \
                        [expr {$hy1 + $grow_y}]]
                }
            }
        }
        set die [$block getDieArea]
        foreach rect [area_less_holes [expr {max([$die xMin], int($area_x0))}] [expr {max([$die yMin], int($area_y0))}] \
                          [expr {min([$die xMax], int($area_x1))}] [expr {min([$die yMax], int($area_y1))}] $holes] {
            set obstruction [odb::dbObstruction_create $block $layer {*}$rect]
            # spaced as a wire of the layer's width, not as a wide shape, which would claim the old wires' room
            if {[$layer getType] eq "ROUTING"} {
                $obstruction setEffectiveWidth [$layer getWidth]
            }
            incr obstructions
        }
    }
}
puts [format "rev2: routing up to %s; %d obstructions on the layers from V4 up keep the new wires on M2 to M4" \
    $top_layer $obstructions]

# changed nets at twice the spacing, below M5
create_ndr -name eco_spacing -spacing {M1:M4 *2 M5:Pad *1} -width {M1:Pad *1}
# a joined net keeps the default rule, since its old wire was laid at default spacing and the router would
# move it to meet the wider one
foreach name [dict keys $route] {
    if {![dict exists $joined $name]} {
        assign_ndr -ndr eco_spacing -net $name
    }
}
set_routing_layers -signal M2-M4
global_route -congestion_iterations 50
# joined nets go first and give way last, so that the router keeps their old wire
set first {}
if {[dict size $joined] > 0} {
    set first [list -first_nets [dict keys $joined]]
}
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer {*}$first -output_drc $out/${pass}_drc.rpt

# the strips and the held wires are fixed shapes of this session alone, so the router's violations between
# them stand for nothing in the layout; any violation that names a changed net stops the change
set violations 0
set own 0
set channel [open $out/${pass}_drc.rpt]
foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} {
        incr violations
    } elseif {[regexp {srcs:(.*)} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(\S+)$} $source -> name] && [dict exists $route $name]} {
                incr own
                puts "ERROR: violation on changed net $name: $line"
            }
        }
    }
}
close $channel
# the report has held every violation that the router counted (its DRT-0199 count) in the runs so far; the
# obstructions over the held upper wires add about 16,000, so the bound is 100,000
if {$violations >= 100000 || $own > 0} {
    puts "ERROR: $own violations on changed nets among $violations reported (a report of 100,000 may leave some out)"
    exit 1
}
puts "rev2: no violation on a changed net; $violations between held wires and the strips of this session alone"

# every changed net has from V4 up exactly the metal that it had before: none for a new or rerouted net, the
# old wire for a joined net; the router may cut an old segment in two, so shapes are compared once merged along
# their length
proc merged {shapes} {
    set items $shapes
    set again 1
    while {$again} {
        set again 0
        set count [llength $items]
        for {set i 0} {$i < $count && !$again} {incr i} {
            lassign [lindex $items $i] la ax0 ay0 ax1 ay1
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $items $j] lb bx0 by0 bx1 by1
                if {$la ne $lb} continue
                set join {}
                if {$ax0 == $bx0 && $ax1 == $bx1 && $ay0 <= $by1 && $by0 <= $ay1} {
                    set join [list $la $ax0 [expr {min($ay0, $by0)}] $ax1 [expr {max($ay1, $by1)}]]
                } elseif {$ay0 == $by0 && $ay1 == $by1 && $ax0 <= $bx1 && $bx0 <= $ax1} {
                    set join [list $la [expr {min($ax0, $bx0)}] $ay0 [expr {max($ax1, $bx1)}] $ay1]
                } elseif {$ax0 >= $bx0 && $ax1 <= $bx1 && $ay0 >= $by0 && $ay1 <= $by1} {
                    set join [lindex $items $j]
                } elseif {$bx0 >= $ax0 && $bx1 <= $ax1 && $by0 >= $ay0 && $by1 <= $ay1} {
                    set join [lindex $items $i]
                }
                if {$join ne ""} {
                    set items [lreplace [lreplace $items $j $j] $i $i $join]
                    set again 1
                    break
                }
            }
        }
    }
    return [lsort -unique $items]
}
foreach name [dict keys $route] {
    set net [$block findNet $name]
    set before [merged [expr {[dict exists $joined $name] ? [dict get $joined $name] : {}}]]
    set after [merged [upper_shapes $net]]
    if {$after ne $before} {
        set added [lmap item $after {expr {$item in $before ? [continue] : $item}}]
        set lost [lmap item $before {expr {$item in $after ? [continue] : $item}}]
        puts "ERROR: changed net $name differs from V4 up: added {$added}, lost {$lost}"
        exit 1
    }
}
puts [format "rev2: the %d nets of this pass keep their metal from V4 up, %d of them joined" [dict size $route] \
    [dict size $joined]]

# the nets that this pass routed, and its DEF, from which the splice takes them
set listed [open $out/[expr {$pass eq "joined" ? "joined_nets.txt" : "routed_nets.txt"}] w]
foreach name [dict keys $route] {
    puts $listed $name
}
close $listed
write_def $out/[expr {$pass eq "joined" ? "routed_joined.def" : "routed_changes.def"}]
