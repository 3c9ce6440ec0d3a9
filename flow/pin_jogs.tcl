# A routed wire as a list of steps: {path layer type} {point x y} {via name} {techvia name} {iterm id} {bterm id}
# and {rect} and {extended x y} for a patch and a point with an extension, whose sizes the decoder does not hand to
# Tcl. Returns "" for a wire with junctions, shorts, virtual wires or rules. The encoder below writes back only
# wires without patches or extended points.
proc decode_wire {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set steps {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$op == $odb::dbWireDecoder_PATH} {
            lappend steps [list path [$decoder getLayer] [$decoder getWireType]]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lappend steps [list point {*}[$decoder getPoint]]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lappend steps [list extended {*}[lrange [$decoder getPoint] 0 1]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lappend steps [list techvia [$decoder getTechVia]]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            lappend steps [list via [$decoder getVia]]
        } elseif {$op == $odb::dbWireDecoder_ITERM} {
            lappend steps [list iterm [$decoder getITerm]]
        } elseif {$op == $odb::dbWireDecoder_BTERM} {
            lappend steps [list bterm [$decoder getBTerm]]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lappend steps [list rect]
        } else {
            return ""
        }
    }
    return $steps
}

proc encode_wire {wire steps} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach step $steps {
        set args [lrange $step 1 end]
        switch [lindex $step 0] {
            path { $encoder newPath {*}$args }
            point { $encoder addPoint {*}$args }
            techvia { $encoder addTechVia {*}$args }
            via { $encoder addVia {*}$args }
            iterm { $encoder addITerm {*}$args }
            bterm { $encoder addBTerm {*}$args }
        }
    }
    $encoder end
}

# met4 pieces of a decoded wire, {index_of_first_point index_of_second_point}, for paths of exactly two points that
# run on met4 from their start
proc met4_pieces {steps met4} {
    set pieces {}
    for {set i 0} {$i + 3 < [llength $steps] + 1} {incr i} {
        set step [lindex $steps $i]
        if {[lindex $step 0] ne "path" || [lindex $step 1] ne $met4} continue
        if {[lindex $steps [expr {$i + 1}] 0] ni {point extended} || [lindex $steps [expr {$i + 2}] 0] ni {point extended}} continue
        if {$i + 3 < [llength $steps] && [lindex $steps [expr {$i + 3}] 0] ni {path}} continue
        lappend pieces [list [expr {$i + 1}] [expr {$i + 2}]]
    }
    return $pieces
}

proc piece_point {steps index} {
    return [lrange [lindex $steps $index] 1 2]
}

# a box of a master in the die's coordinates, since the transform's own apply takes no rectangle from Tcl
proc placed_box {transform box} {
    lassign [$transform getOffset] ox oy
    set corners {}
    foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        switch [$transform getOrient] {
            R0 { lappend corners $x $y }
            R90 { lappend corners [expr {-$y}] $x }
            R180 { lappend corners [expr {-$x}] [expr {-$y}] }
            R270 { lappend corners $y [expr {-$x}] }
            MY { lappend corners [expr {-$x}] $y }
            MYR90 { lappend corners [expr {-$y}] [expr {-$x}] }
            MX { lappend corners $x [expr {-$y}] }
            MXR90 { lappend corners $y $x }
        }
    }
    lassign $corners x0 y0 x1 y1
    return [list [expr {min($x0, $x1) + $ox}] [expr {min($y0, $y1) + $oy}] [expr {max($x0, $x1) + $ox}] [expr {max($y0, $y1) + $oy}]]
}

# every met4 shape within a window, {net x0 y0 x1 y1}: wires and via pads of routed nets, macro pins and blockages,
# and the power grid
proc met4_shapes {window met4} {
    lassign $window wx0 wy0 wx1 wy1
    set block [ord::get_db_block]
    set half [expr {[$met4 getWidth] / 2}]
    set shapes {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set steps [decode_wire $wire]
        set layer ""
        set last ""
        foreach step $steps {
            switch [lindex $step 0] {
                path {
                    set layer [lindex $step 1]
                    set last ""
                }
                point - extended {
                    lassign [lrange $step 1 2] x y
                    if {$last ne "" && $layer eq $met4 && max($x, [lindex $last 0]) >= $wx0 && min($x, [lindex $last 0]) <= $wx1
                            && max($y, [lindex $last 1]) >= $wy0 && min($y, [lindex $last 1]) <= $wy1} {
                        lassign $last lx ly
                        lappend shapes [list $net [expr {min($x, $lx) - $half}] [expr {min($y, $ly) - $half}] \
                            [expr {max($x, $lx) + $half}] [expr {max($y, $ly) + $half}]]
                    }
                    set last [list $x $y]
                }
                techvia - via {
                    set via [lindex $step 1]
                    lassign $last x y
                    foreach box [$via getBoxes] {
                        if {[$box getTechLayer] eq $met4 && $x >= $wx0 - 1000 && $x <= $wx1 + 1000 && $y >= $wy0 - 1000 && $y <= $wy1 + 1000} {
                            lappend shapes [list $net [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                        }
                    }
                    set layer [expr {[[$via getBottomLayer] getName] eq [$layer getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMax] < $wx0 || [$box xMin] > $wx1 || [$box yMax] < $wy0 || [$box yMin] > $wy1} continue
        set transform [$inst getTransform]
        foreach iterm [$inst getITerms] {
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne $met4} continue
                    lappend shapes [list [$iterm getNet] {*}[placed_box $transform $box]]
                }
            }
        }
        foreach obstruction [[$inst getMaster] getObstructions] {
            if {[$obstruction getTechLayer] ne $met4} continue
            lappend shapes [list NULL {*}[placed_box $transform $obstruction]]
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $met4} continue
                if {[$box xMax] < $wx0 || [$box xMin] > $wx1 || [$box yMax] < $wy0 || [$box yMin] > $wy1} continue
                lappend shapes [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

proc clear_of {box shapes net spacing} {
    lassign $box x0 y0 x1 y1
    foreach shape $shapes {
        lassign $shape other sx0 sy0 sx1 sy1
        if {$other eq $net} continue
        set dx [expr {max(0, max($sx0 - $x1, $x0 - $sx1))}]
        set dy [expr {max(0, max($sy0 - $y1, $y0 - $sy1))}]
        if {hypot($dx, $dy) < $spacing} {
            return 0
        }
    }
    return 1
}

proc repair_pin_jogs {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set met4 [[ord::get_db_tech] findLayer met4]
    set half [expr {[$met4 getWidth] / 2}]
    set spacing [$met4 getSpacing]
    set moved 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set open_pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} {
                lappend open_pins $iterm
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
            set own [$iterm getBBox]
            set steps [decode_wire [$net getWire]]
            if {$steps eq "" || [lsearch -index 0 $steps rect] >= 0} continue
            set pieces [met4_pieces $steps $met4]
            foreach last $pieces {
                # last piece: vertical, its second point inside the net's own pin
                lassign $last i j
                lassign [piece_point $steps $i] xp yj
                lassign [piece_point $steps $j] xe ye
                if {$xp != $xe || $xe < [$own xMin] || $xe > [$own xMax] || $ye < [$own yMin] || $ye > [$own yMax]} continue
                if {$yj >= [$own yMin] && $yj <= [$own yMax]} continue
                # its box must overlap an unconnected pin of the macro
                set box [list [expr {$xp - $half}] [expr {min($yj, $ye) - $half}] [expr {$xp + $half}] [expr {max($yj, $ye) + $half}]]
                set hit ""
                foreach pin $open_pins {
                    set p [$pin getBBox]
                    if {[$p xMin] < [lindex $box 2] && [$p xMax] > [lindex $box 0] && [$p yMin] < [lindex $box 3] && [$p yMax] > [lindex $box 1]} {
                        set hit $pin
                    }
                }
                if {$hit eq ""} continue
                # the jog ends at the last piece's start, and the vertical wire ends at the jog's other end
                set jog ""
                set riser ""
                foreach piece $pieces {
                    if {$piece eq $last} continue
                    lassign $piece a b
                    foreach {near far} [list $a $b $b $a] {
                        if {[piece_point $steps $near] eq [list $xp $yj] && [lindex [piece_point $steps $far] 1] == $yj} {
                            set jog [list $near $far]
                        }
                    }
                }
                if {$jog eq ""} continue
                set x0 [lindex [piece_point $steps [lindex $jog 1]] 0]
                foreach piece $pieces {
                    if {$piece eq $last || $piece eq [lsort -integer $jog]} continue
                    lassign $piece a b
                    foreach {near far} [list $a $b $b $a] {
                        if {[piece_point $steps $near] eq [list $x0 $yj] && [lindex [piece_point $steps $far] 0] == $x0} {
                            set riser [list $near $far]
                        }
                    }
                }
                set name "[$net getName] at [[$iterm getMTerm] getName] of [$inst getName], onto [[$hit getMTerm] getName]"
                if {$riser eq ""} {
                    puts $report "$name: no vertical wire at the jog's far end, left"
                    continue
                }
                # new edges: the jog on the end point's line and the vertical wire up or down to it
                set yr [lindex [piece_point $steps [lindex $riser 1]] 1]
                set new_jog [list [expr {min($x0, $xp) - $half}] [expr {$ye - $half}] [expr {max($x0, $xp) + $half}] [expr {$ye + $half}]]
                set new_riser [list [expr {$x0 - $half}] [expr {min($yr, $ye) - $half}] [expr {$x0 + $half}] [expr {max($yr, $ye) + $half}]]
                set window [list [expr {min($x0, $xp) - 5 * $spacing}] [expr {min($yr, $ye, $yj) - 5 * $spacing}] \
                    [expr {max($x0, $xp) + 5 * $spacing}] [expr {max($yr, $ye, $yj) + 5 * $spacing}]]
                set shapes [met4_shapes $window $met4]
                if {![clear_of $new_jog $shapes $net $spacing] || ![clear_of $new_riser $shapes $net $spacing]} {
                    puts $report "$name: the jog on the pin's line would come within [expr {$spacing / double($dbu)}] um of another shape, left"
                    continue
                }
                lset steps [lindex $riser 0] [list point $x0 $ye]
                lset steps [lindex $jog 1] [list point $x0 $ye]
                lset steps [lindex $jog 0] [list point $xp $ye]
                set steps [lreplace $steps [expr {$i - 1}] $j]
                if {[lsearch -index 0 $steps extended] >= 0} {
                    puts $report "$name: the wire has an extended point elsewhere, left"
                    continue
                }
                encode_wire [$net getWire] $steps
                puts $report [format "%s: jog moved from %.3f to %.3f um" $name [expr {$yj / double($dbu)}] [expr {$ye / double($dbu)}]]
                incr moved
                break
            }
        }
    }
    return $moved
}
