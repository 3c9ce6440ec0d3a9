source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
source flow/timing.tcl
read_verilog $::env(NETLIST)
link_design limpet
source flow/parasitics.tcl
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS BY ROLE
proc macros_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            regexp {_mem\\?\[(\d+)\\?\]} [$inst getName] -> index
            lappend found [list $index $inst]
        }
    }
    return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}
set avg [macros_of $sram_avg *avg_mem*]
set ct [macros_of $sram_ct *ct_mem*]
if {[llength $avg] != 8 || [llength $ct] != 2} {
    error "expected 8 averaging and 2 corner-turn macros, found [llength $avg] and [llength $ct]"
}
set avg_width [expr {[[[lindex $avg 0] getMaster] getWidth] / double($dbu)}]
set avg_height [expr {[[[lindex $avg 0] getMaster] getHeight] / double($dbu)}]
set ct_width [expr {[[[lindex $ct 0] getMaster] getWidth] / double($dbu)}]
set ct_height [expr {[[[lindex $ct 0] getMaster] getHeight] / double($dbu)}]

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[info exists ::env(CELL_AREA)] && $::env(CELL_AREA) ne ""} {
    set cell_area $::env(CELL_AREA)
}
set core_area [expr {$macro_area + $cell_area / $utilization}]
set width [expr {sqrt($core_area * $aspect_ratio)}]
set height [expr {$core_area / $width}]

# Each arrangement has a least width and height at which its macros keep their gaps and face channels.
switch $arrangement {
    ring {
        set least_width [expr {4 * $avg_width + 3 * $side_gap}]
        set least_height [expr {2 * $face_channel + $ct_height + $avg_height + 2 * $side_gap + $avg_width + 2 * $row_pitch}]
    }
    rows {
        set least_width [expr {4 * $avg_width + 3 * $side_gap}]
        set least_height [expr {2 * $face_channel + 2 * $avg_height + $ct_height + 2 * $face_gap + 2 * $row_pitch}]
    }
    band - east {
        # The gaps above and below a turned corner-turn macro are pin faces that meet: its address and select pins
        # look at an averaging macro's read face there, and every west port reaches the logic through them. At 35 um
        # they overflowed in global routing (runs/routability-trial.rst), so they take the face gap.
        set least_width [expr {4 * $avg_width + 5 * $side_gap}]
        set least_height [expr {2 * $face_channel + 2 * $avg_height + $ct_width + 2 * $face_gap + 2 * $row_pitch}]
    }
    upright {
        set least_width [expr {4 * $avg_width + 2 * $row_end_gap + 3 * $row_inner_gap}]
        set least_height [expr {2 * $face_channel + 2 * $avg_height + $ct_height + 2 * $side_gap + 2 * $row_pitch}]
    }
    island {
        set least_width [expr {4 * $avg_width + 3 * $tooth_gap}]
        set least_height [expr {$avg_width + $island_below + $ct_height + $island_above + $avg_height + $face_channel + \
            $row_pitch}]
    }
    default {
        error "unknown arrangement $arrangement"
    }
}
if {$arrangement eq "upright"} {
    # The rows are wider than the ratio allows, so the core keeps its area and gives up height. The height is rounded
    # down, because rounding it up put the die over the specification's area.
    set width [expr {ceil(max($width, $least_width) / 0.46) * 0.46}]
    set height [expr {max(floor($core_area / $width / 2.72), ceil($least_height / 2.72)) * 2.72}]
} elseif {$arrangement eq "island"} {
    # Rounded up, the 48% outline makes a die of 3,191,721 um2, over the specification's limit, so the island rounds to
    # the nearest site and row.
    set width [expr {max(round($width / 0.46), ceil($least_width / 0.46)) * 0.46}]
    set height [expr {max(round($height / 2.72), ceil($least_height / 2.72)) * 2.72}]
} else {
    set width [expr {max($width, $least_width)}]
    set height [expr {max($height, $least_height)}]
    set width [expr {ceil($width / 0.46) * 0.46}]
    set height [expr {ceil($height / 2.72) * 2.72}]
}

initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$width + 2 * $die_margin_x}] [expr {$height + 2 * $die_margin_y}]] \
    -core_area [list $die_margin_x $die_margin_y [expr {$width + $die_margin_x}] [expr {$height + $die_margin_y}]]
make_tracks

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set width [expr {$core_right - $core_left}]
set height [expr {$core_top - $core_bottom}]

# MACRO PLACEMENT
# Upright macros put their top edge 0.6 um above a 6.9 um line, where global routing cells begin. The macro's
# blockages stop 0.62 um inside its edge, so the routing cell above the line holds the top pins and no blockage, and
# the router can leave those pins upwards. At 1.5 um that cell lost most of its vertical capacity over the read face
# (runs/routability-trial.rst). Turned macros sit with their lower supply pins under a met5 strap pair instead,
# because horizontal straps cross their pins only there.
proc snap_top {top} {
    global row_pitch top_edge_offset
    return [expr {floor(($top - $top_edge_offset) / $row_pitch) * $row_pitch + $top_edge_offset}]
}
proc snap_turned {bottom} {
    global core_bottom strap5_pitch strap5_offset
    set pitch $strap5_pitch
    set first [expr {$core_bottom + $strap5_offset - 2.23}]
    return [expr {$first + round(($bottom - $first) / $pitch) * $pitch}]
}
# A turned corner-turn macro's met4 pins face sideways, and the router reaches them only from met4 tracks and half
# tracks, where a via3 clears the macro's met3 blockage 0.62 um inside the face only within 0.16 um of the face. A left
# edge 0.34 um above the 0.46 um half-track grid puts such a point 0.12 um inside both side faces. The macro moves
# away from the nearer core edge (side west or east), so that its edge channel keeps its width.
proc snap_side_pins {left side} {
    set steps [expr {($left - 0.34) / 0.46}]
    set steps [expr {$side eq "west" ? ceil($steps) : floor($steps)}]
    return [expr {$steps * 0.46 + 0.34}]
}
proc grid {value} {
    return [expr {round($value / 0.005) * 0.005}]
}
proc put {inst x y} {
    global macro_orientation arrangement
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient [dict get $macro_orientation $arrangement [string map {\\ ""} [$inst getName]]]
    $inst setLocation [expr {round([grid $x] * $dbu)}] [expr {round([grid $y] * $dbu)}]
    $inst setPlacementStatus FIRM
}

switch $arrangement {
    ring {
        # North row, set 0, read face south
        set gap [expr {($width - 4 * $avg_width) / 3.0}]
        set top [snap_top [expr {$core_top - $face_channel}]]
        for {set i 0} {$i < 4} {incr i} {
            put [lindex $avg $i] [expr {$core_left + $i * ($avg_width + $gap)}] [expr {$top - $avg_height}]
        }
        set north_bottom [expr {$top - $avg_height}]

        # South row, corner-turn macros and one averaging macro, read faces north
        set top [snap_top [expr {$core_bottom + $face_channel + $ct_height + $row_pitch}]]
        set ct_bottom [expr {$top - $ct_height}]
        put [lindex $ct 0] $core_left $ct_bottom
        put [lindex $ct 1] [expr {$core_right - $ct_width}] $ct_bottom
        set center [expr {($core_left + $core_right) / 2.0}]
        set top [snap_top [expr {$core_bottom + $face_channel + $avg_height + $row_pitch}]]
        put [lindex $avg 4] [expr {$center - $avg_width / 2.0}] [expr {$top - $avg_height}]

        # The eighth averaging macro stands on the fourth, write face to read face
        set top [snap_top [expr {$top + $face_gap + $avg_height + $row_pitch}]]
        put [lindex $avg 7] [expr {$center - $avg_width / 2.0}] [expr {$top - $avg_height}]

        # West and east sides, turned so that the read face looks into the middle
        set middle [expr {($ct_bottom + $ct_height + $north_bottom) / 2.0}]
        set bottom [snap_turned [expr {$middle - $avg_width / 2.0}]]
        put [lindex $avg 5] [expr {$core_left + $face_channel}] $bottom
        put [lindex $avg 6] [expr {$core_right - $face_channel - $avg_height}] $bottom

        # Hub in the logic bridge above the stacked pair
        set hub_x $center
        set hub_y [expr {($top + $north_bottom) / 2.0}]
    }
    rows {
        # North row, set 0, read face south, with a channel on both sides of every macro, since both sides hold pins
        set gap [expr {($width - 4 * $avg_width) / 5.0}]
        set top [snap_top [expr {$core_top - $face_channel}]]
        for {set i 0} {$i < 4} {incr i} {
            put [lindex $avg $i] [expr {$core_left + $gap + $i * ($avg_width + $gap)}] [expr {$top - $avg_height}]
        }
        set north_bottom [expr {$top - $avg_height}]

        # South row, set 1, read face north
        set top [snap_top [expr {$core_bottom + $face_channel + $avg_height + $row_pitch}]]
        for {set i 0} {$i < 4} {incr i} {
            put [lindex $avg [expr {$i + 4}]] [expr {$core_left + $gap + $i * ($avg_width + $gap)}] [expr {$top - $avg_height}]
        }

        # Corner-turn macros at both ends of the middle row, read faces north
        set middle [expr {($top + $north_bottom) / 2.0}]
        set top [snap_top [expr {$middle + $ct_height / 2.0 + $row_pitch}]]
        put [lindex $ct 0] [expr {$core_left + $face_channel}] [expr {$top - $ct_height}]
        put [lindex $ct 1] [expr {$core_right - $face_channel - $ct_width}] [expr {$top - $ct_height}]

        set hub_x [expr {($core_left + $core_right) / 2.0}]
        set hub_y $middle
    }
    band {
        # North row, set 0, read face south, with a channel on both sides of every macro
        set gap [expr {($width - 4 * $avg_width) / 5.0}]
        set top [snap_top [expr {$core_top - $face_channel}]]
        for {set i 0} {$i < 4} {incr i} {
            put [lindex $avg $i] [expr {$core_left + $gap + $i * ($avg_width + $gap)}] [expr {$top - $avg_height}]
        }
        set north_bottom [expr {$top - $avg_height}]

        # South row, set 1, read face north
        set top [snap_top [expr {$core_bottom + $face_channel + $avg_height + $row_pitch}]]
        for {set i 0} {$i < 4} {incr i} {
            put [lindex $avg [expr {$i + 4}]] [expr {$core_left + $gap + $i * ($avg_width + $gap)}] [expr {$top - $avg_height}]
        }

        # Corner-turn macros turned on the west and east edges of the middle band, read faces inwards, so that the
        # logic between the rows is one piece. Both are turned so that port 0's select, clock and address pins face
        # south, into the wider of the two gaps to the rows.
        set middle [expr {($top + $north_bottom) / 2.0}]
        set bottom [snap_turned [expr {$middle - $ct_width / 2.0}]]
        put [lindex $ct 0] [snap_side_pins [expr {$core_left + $face_channel}] west] $bottom
        put [lindex $ct 1] [snap_side_pins [expr {$core_right - $face_channel - $ct_height}] east] $bottom

        set hub_x [expr {($core_left + $core_right) / 2.0}]
        set hub_y $middle
    }
    east {
        # As the band, with both corner-turn macros on the east edge of the middle band and a logic column between
        # them, so that the west edge, where the ADC data and the clocks enter, opens onto the logic along its length
        set gap [expr {($width - 4 * $avg_width) / 5.0}]
        set top [snap_top [expr {$core_top - $face_channel}]]
        for {set i 0} {$i < 4} {incr i} {
            put [lindex $avg $i] [expr {$core_left + $gap + $i * ($avg_width + $gap)}] [expr {$top - $avg_height}]
        }
        set north_bottom [expr {$top - $avg_height}]
        set top [snap_top [expr {$core_bottom + $face_channel + $avg_height + $row_pitch}]]
        for {set i 0} {$i < 4} {incr i} {
            put [lindex $avg [expr {$i + 4}]] [expr {$core_left + $gap + $i * ($avg_width + $gap)}] [expr {$top - $avg_height}]
        }
        set middle [expr {($top + $north_bottom) / 2.0}]
        set bottom [snap_turned [expr {$middle - $ct_width / 2.0}]]
        set ct1_left [expr {$core_right - $face_channel - $ct_height}]
        set ct0_left [expr {$ct1_left - $ct_column - $ct_height}]
        put [lindex $ct 1] [snap_side_pins $ct1_left east] $bottom
        put [lindex $ct 0] [snap_side_pins $ct0_left east] $bottom

        set hub_x [expr {($core_left + $ct0_left) / 2.0}]
        set hub_y $middle
    }
    upright {
        # North row, set 0, read face south, and south row, set 1, read face north, aligned lane by lane
        set top [snap_top [expr {$core_top - $face_channel}]]
        for {set i 0} {$i < 4} {incr i} {
            put [lindex $avg $i] [expr {$core_left + $row_end_gap + $i * ($avg_width + $row_inner_gap)}] \
                [expr {$top - $avg_height}]
        }
        set north_bottom [expr {$top - $avg_height}]
        set top [snap_top [expr {$core_bottom + $face_channel + $avg_height + $row_pitch}]]
        for {set i 0} {$i < 4} {incr i} {
            put [lindex $avg [expr {$i + 4}]] [expr {$core_left + $row_end_gap + $i * ($avg_width + $row_inner_gap)}] \
                [expr {$top - $avg_height}]
        }
        set south_top $top

        # Corner-turn macros upright at the east end of the middle band, beside the Doppler and output logic, with a
        # logic column between them. Centred in height, they leave a strip of logic above and below, each wider than
        # channel_width, so that the read faces of both rows open onto cells and take no blockage.
        set top [snap_top [expr {$north_bottom - ($north_bottom - $south_top - $ct_height) / 2.0}]]
        set ct1_left [expr {$core_right - $side_gap - $ct_width}]
        set ct0_left [expr {$ct1_left - $ct_column - $ct_width}]
        put [lindex $ct 1] $ct1_left [expr {$top - $ct_height}]
        put [lindex $ct 0] $ct0_left [expr {$top - $ct_height}]

        set hub_x [expr {($core_left + $core_right) / 2.0}]
        set hub_y [expr {($top + $north_bottom) / 2.0}]
    }
    island {
        # North row, set 0, read faces south. The end macros are flush with the core edge on their four-pin side, so
        # that the three gaps between them are wide enough for the write-face nets that leave the north strip.
        set gap [expr {($width - 4 * $avg_width) / 3.0}]
        set top [snap_top [expr {$core_top - $face_channel}]]
        for {set i 0} {$i < 4} {incr i} {
            put [lindex $avg $i] [expr {$core_left + $i * ($avg_width + $gap)}] [expr {$top - $avg_height}]
        }
        set north_bottom [expr {$top - $avg_height}]

        # South comb, set 1, turned with the four-pin face on the core edge. The teeth pair up at each end, read face
        # to write face across a tooth gap, and the finger between the pairs takes the south pins and the logic that
        # serves them. The inner teeth read into that finger.
        set first [snap_side_pins [expr {$core_left + $face_channel}] west]
        set last [snap_side_pins [expr {$core_right - $face_channel - $avg_height}] east]
        set teeth [list $first [snap_side_pins [expr {$first + $avg_height + $tooth_gap}] west] \
            [snap_side_pins [expr {$last - $tooth_gap - $avg_height}] east] $last]
        foreach inst [lrange $avg 4 7] x $teeth {
            put $inst $x $core_bottom
        }
        set comb_top [expr {$core_bottom + $avg_width}]

        # Corner-turn macros flush with the west and east core edges on their six-pin side, at the ends of the band
        # between the row and the comb. They stand as low as the channel under them allows, so that the one over
        # them is wide enough to hold cells.
        set top [snap_top [expr {$comb_top + $island_below + $ct_height + $row_pitch}]]
        put [lindex $ct 0] $core_left [expr {$top - $ct_height}]
        put [lindex $ct 1] [expr {$core_right - $ct_width}] [expr {$top - $ct_height}]

        set hub_x [expr {($core_left + $core_right) / 2.0}]
        set hub_y [expr {($comb_top + $north_bottom) / 2.0}]
    }
}

# MET3 TRACKS
# A turned corner-turn macro's side-face pins are 0.38 um met4 shapes at a 0.68 um pitch. On the kit's met3 tracks
# every pin centre lay 0.37 um off a track, so no track crossed a pin, and the router reached each pin along the track
# in the 0.30 um gap beside it, onto the neighbouring pin (runs/pin-access-trial.rst). The met3 grid is moved so that a
# track runs through every side-face pin centre; both turned macros share one phase.
set met3 [[ord::get_db_tech] findLayer met3]
set met3_pitch [expr {round(0.68 * $dbu)}]
set met3_offset {}
foreach inst $ct {
    if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
    set pin [[$inst findITerm din0\[0\]] getBBox]
    set phase [expr {(([$pin yMin] + [$pin yMax]) / 2) % $met3_pitch}]
    if {$met3_offset ne {} && $phase != $met3_offset} {
        error "turned corner-turn macros' side pins lie on different met3 phases ($met3_offset and $phase dbu)"
    }
    set met3_offset $phase
}
if {$met3_offset ne {}} {
    if {$met3_offset < $met3_pitch / 2} {
        incr met3_offset $met3_pitch
    }
    odb::dbTrackGrid_destroy [$block findTrackGrid $met3]
    make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset [expr {$met3_offset / double($dbu)}] -y_pitch 0.68
    puts "met3 tracks: y offset [expr {$met3_offset / double($dbu)}] um, on the turned corner-turn macros' side pins"
}

# ROWS AND TAPS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# EDGE CHANNELS
# A macro near the core edge has pins on the face that looks at it. The strip between that face and the edge is kept
# for wires alone: its rows are cut away, so that no cell is placed behind a macro. Placed there, the configuration
# block and the port logic sent their nets across the macros to the logic in the middle, and global routing
# overflowed inside the macros (runs/routability-trial.rst).
proc cut_row_span {row x0 x1} {
    global row_min_width
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site [$row getSite]
    set pitch [$row getSpacing]
    lassign [$row getOrigin] x y
    set count [$row getSiteCount]
    set name [$row getName]
    set orient [$row getOrient]
    set end [expr {$x + $count * $pitch}]
    if {$x1 <= $x || $x0 >= $end} {
        return 0
    }
    set left [expr {max(0, ($x0 - $x) / $pitch)}]
    set right [expr {min($count, int(ceil(($x1 - $x) / double($pitch))))}]
    odb::dbRow_destroy $row
    if {$left * $pitch >= round($row_min_width * $dbu)} {
        odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $left $pitch
    }
    if {($count - $right) * $pitch >= round($row_min_width * $dbu)} {
        odb::dbRow_create $block ${name}_e $site [expr {$x + $right * $pitch}] $y $orient HORIZONTAL \
            [expr {$count - $right}] $pitch
    }
    return 1
}
#
# The strip keeps a band of rows along the macro's face, pin_rows rows deep in front of a top or bottom face and
# pin_columns wide beside a side face, under a hard placement blockage. The placer and the timing repairs leave it
# empty, and the global-route stage removes the blockage before its antenna repair, so that the antenna diodes and
# the ECO stage's pin buffers for that face's inputs stand beside the pins. An SRAM input holds 0.06 um2 of gate, so
# with no diode or driver near it about 14 um of met3 or met4 breaks the ratio of 400; in the twentieth pass 39 data
# inputs on the averaging macros' outer faces had no row within 120 um (runs/twentieth-pass.rst).
set strips {}
set pin_bands {}
set reach [expr {round($edge_reach * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set band_depth [expr {round($pin_rows * 2.72 * $dbu)}]
set band_width [expr {round($pin_columns * $dbu)}]
foreach inst [concat $avg $ct] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {[$box yMin] - [$core yMin] < $reach} {
        set edge [expr {[$core yMin] + ((max($y0 - $band_depth, [$core yMin]) - [$core yMin]) / 2720) * 2720}]
        lappend strips [list $x0 [$core yMin] $x1 $edge]
        lappend pin_bands [list $x0 $edge $x1 $y0]
    }
    if {[$core yMax] - [$box yMax] < $reach} {
        set edge [expr {[$core yMin] + int(ceil((min($y1 + $band_depth, [$core yMax]) - [$core yMin]) / 2720.0)) * 2720}]
        lappend strips [list $x0 $edge $x1 [$core yMax]]
        lappend pin_bands [list $x0 $y1 $x1 $edge]
    }
    if {[$box xMin] - [$core xMin] < $reach} {
        lappend strips [list [$core xMin] $y0 [expr {max($x0 - $band_width, [$core xMin])}] $y1]
        lappend pin_bands [list [expr {max($x0 - $band_width, [$core xMin])}] $y0 $x0 $y1]
    }
    if {[$core xMax] - [$box xMax] < $reach} {
        lappend strips [list [expr {min($x1 + $band_width, [$core xMax])}] $y0 [$core xMax] $y1]
        lappend pin_bands [list $x1 $y0 [expr {min($x1 + $band_width, [$core xMax])}] $y1]
    }
}
# A channel between two macros stacked one above the other, nearer than the same reach, carries wires only as well.
# Under the corner-turn macros the placer filled it with input and repair cells despite its soft blockage, and the
# ADC, read-port and corner-turn nets then crossed ct_mem[0] and avg_mem[4] (runs/routability-trial.rst).
foreach a [concat $avg $ct] {
    foreach b [concat $avg $ct] {
        set ab [$a getBBox]
        set bb [$b getBBox]
        set x0 [expr {max([$ab xMin], [$bb xMin])}]
        set x1 [expr {min([$ab xMax], [$bb xMax])}]
        if {[$ab yMax] <= [$bb yMin] && [$bb yMin] - [$ab yMax] < $reach && $x1 > $x0} {
            lappend strips [list $x0 [$ab yMax] $x1 [$bb yMin]]
        }
    }
}
set cut 0
foreach strip $strips {
    lassign $strip sx0 sy0 sx1 sy1
    if {$sx1 <= $sx0 || $sy1 <= $sy0} continue
    foreach row [$block getRows] {
        set ry [lindex [$row getOrigin] 1]
        set rh [[$row getSite] getHeight]
        if {$ry < $sy1 && $ry + $rh > $sy0} {
            incr cut [cut_row_span $row $sx0 $sx1]
        }
    }
}
puts "edge channels: [llength $strips], row pieces cut: $cut"
tapcell -tapcell_master $tap_cell -distance 14
# The pin bands' blockages are the only hard placement blockages of the flow; flow/groute.tcl finds them by that.
# Each covers one row between two taps, since a tap under a blockage fails the legalizer's check that every cell
# stands on a row (DPL-0004).
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set band_blockages 0
foreach band $pin_bands {
    lassign $band bx0 by0 bx1 by1
    foreach row [$block getRows] {
        set box [$row getBBox]
        set ry0 [$box yMin]
        set ry1 [$box yMax]
        if {$ry0 < $by0 || $ry1 > $by1} continue
        set x0 [expr {max($bx0, [$box xMin])}]
        set x1 [expr {min($bx1, [$box xMax])}]
        if {$x1 <= $x0} continue
        set cuts [expr {[dict exists $taps $ry0] ? [lsort -integer -index 0 [dict get $taps $ry0]] : {}}]
        foreach cut [concat $cuts [list [list $x1 $x1]]] {
            lassign $cut a b
            if {$b <= $x0} continue
            if {min($a, $x1) > $x0} {
                odb::dbBlockage_create $block $x0 $ry0 [expr {min($a, $x1)}] $ry1
                incr band_blockages
            }
            set x0 [expr {max($x0, $b)}]
            if {$x0 >= $x1} break
        }
    }
}
puts "pin bands: [llength $pin_bands], under $band_blockages blockages between taps"

# CLOCK HUB
# The three root muxes and the five regional gates stand side by side at the hub, fixed through global placement, so that the
# gate outputs match by construction and the clk_core trunk runs straight from the west pin.
set hub {}
foreach pattern {u_mux_cfg* u_mux_core* u_gate_avg* u_gate_corr* u_gate_cal* u_gate_dop* u_gate_out* u_mux_host*} {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lappend hub $inst
        }
    }
}
set hub_width 0.0
foreach inst $hub {
    set hub_width [expr {$hub_width + [[$inst getMaster] getWidth] / double($dbu) + 0.92}]
}
set row_height 2.72
set y [expr {$core_bottom + round(($hub_y - $core_bottom) / $row_height) * $row_height}]
set x [expr {$core_left + round(($hub_x - $hub_width / 2.0 - $core_left) / 0.46) * 0.46}]
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == round($y * $dbu)} {
        set hub_orient [$row getOrient]
    }
}
foreach inst $hub {
    $inst setOrient $hub_orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + 0.92}]
}

# CHANNEL BLOCKAGES
# The placer fills the gaps between macros, and global routing then overflows at their mouths.
set boxes {}
foreach inst [concat $avg $ct] {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set reach [expr {round($channel_width * $dbu)}]
foreach a $boxes {
    foreach b $boxes {
        lassign $a ax0 ay0 ax1 ay1
        lassign $b bx0 by0 bx1 by1
        if {$ax1 <= $bx0 && $bx0 - $ax1 <= $reach && min($ay1, $by1) > max($ay0, $by0)} {
            set blockage [odb::dbBlockage_create $block $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
            $blockage setSoft
        }
        if {$ay1 <= $by0 && $by0 - $ay1 <= $reach && min($ax1, $bx1) > max($ax0, $bx0)} {
            set blockage [odb::dbBlockage_create $block [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
            $blockage setSoft
        }
    }
}

# PINS
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}
set west [ports {clk_core scan_clk rst_core_n adc_*}]
set north [ports {sw_sel*}]
set east [ports {clk_host rst_host_n res_*}]
set south [ports {clk_cfg rst_cfg_n cfg_* scan_mode scan_en scan_in* scan_out*}]
set die_width [expr {$width + 2 * $die_margin_x}]
set die_height [expr {$height + 2 * $die_margin_y}]

# Each edge's pins are spread over the stretches of that edge that no macro closes off, in proportion to their
# length, so that every pin opens onto logic or a channel and no pin net has to run under a macro.
proc open_stretches {side} {
    global pin_reach pin_corner pin_overhang pin_stretch
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    if {$side in {bottom top}} {
        set low [expr {[$die xMin] / double($dbu) + $pin_corner}]
        set high [expr {[$die xMax] / double($dbu) - $pin_corner}]
    } else {
        set low [expr {[$die yMin] / double($dbu) + $pin_corner}]
        set high [expr {[$die yMax] / double($dbu) - $pin_corner}]
    }
    set closed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set y0 [expr {[$box yMin] / double($dbu)}]
        set y1 [expr {[$box yMax] / double($dbu)}]
        switch $side {
            bottom { set near [expr {$y0 - [$core yMin] / double($dbu) < $pin_reach}]; set span [list $x0 $x1] }
            top    { set near [expr {[$core yMax] / double($dbu) - $y1 < $pin_reach}]; set span [list $x0 $x1] }
            left   { set near [expr {$x0 - [$core xMin] / double($dbu) < $pin_reach}]; set span [list $y0 $y1] }
            right  { set near [expr {[$core xMax] / double($dbu) - $x1 < $pin_reach}]; set span [list $y0 $y1] }
        }
        if {$near} {
            lappend closed [list [expr {[lindex $span 0] + $pin_overhang}] [expr {[lindex $span 1] - $pin_overhang}]]
        }
    }
    set stretches {}
    set start $low
    foreach span [lsort -real -index 0 $closed] {
        lassign $span from to
        if {$from - $start >= $pin_stretch} {
            lappend stretches [list $start [expr {min($from, $high)}]]
        }
        set start [expr {max($start, $to)}]
    }
    if {$high - $start >= $pin_stretch} {
        lappend stretches [list $start $high]
    }
    return $stretches
}

proc constrain_pins {names side} {
    set stretches [open_stretches $side]
    if {[llength $stretches] == 0} {
        error "no open stretch on the $side edge"
    }
    set total 0.0
    foreach stretch $stretches {
        set total [expr {$total + [lindex $stretch 1] - [lindex $stretch 0]}]
    }
    set first 0
    set left [llength $names]
    foreach stretch $stretches {
        lassign $stretch from to
        set count [expr {$stretch eq [lindex $stretches end] ? $left : int(round([llength $names] * ($to - $from) / $total))}]
        set count [expr {min($count, $left)}]
        if {$count == 0} continue
        set_io_pin_constraint -pin_names [lrange $names $first [expr {$first + $count - 1}]] \
            -region $side:[format %.2f $from]-[format %.2f $to]
        incr first $count
        incr left -$count
    }
}
# The band and the rows keep their pins between macros. The ring keeps each edge whole, because there the stretches are short
# and the ADC pins crowded into them (runs/routability-trial.rst).
# The upright south edge holds 126 pins, 252 um at the 2 um spacing, where its gaps give 205 um, so there a stretch
# reaches pin_overhang in front of each macro and the face channel carries those nets to the gap.
if {$arrangement in {band rows east upright island}} {
    set pin_reach 60.0
    set pin_corner 20.0
    if {$arrangement ne "upright"} {
        set pin_overhang 0.0
    }
    constrain_pins $west left
    constrain_pins $north top
    constrain_pins $east right
    constrain_pins $south bottom
} else {
    set_io_pin_constraint -pin_names $west -region left:*
    set_io_pin_constraint -pin_names $north -region top:*
    set_io_pin_constraint -pin_names $east -region right:*
    set_io_pin_constraint -pin_names $south -region bottom:*
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20 -min_distance 2

# SCAN FLOPS
# scan_replace takes the twins with an inverted output (sdfxbp, sdfrbp, sedfxbp) whatever dont_use says, so each flop
# is rebuilt here on its Q-only twin under its own name. SCD takes the flop's own Q and SCE is left open, because the
# chain stitching after placement connects both, and a tie cell would only have to be removed again.
set scan_twins {
    dfxtp sdfxtp_1
    dfrtp sdfrtp_1
    dfstp sdfstp_1
    edfxtp sedfxtp_1
}
set flops_before 0
set flops_excluded 0
set area_before 0.0
set area_after 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(e?df\w*)_\d+$} [$master getName] -> function]} continue
    set excluded 0
    foreach pattern $scan_excluded {
        if {[string match $pattern [$inst getName]]} {
            set excluded 1
        }
    }
    if {$excluded} {
        incr flops_excluded
        continue
    }
    if {![dict exists $scan_twins $function]} {
        error "[$inst getName]: [$master getName] has no scan twin in the list"
    }
    set twin [[ord::get_db] findMaster sky130_fd_sc_hd__[dict get $scan_twins $function]]
    set name [$inst getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set area_before [expr {$area_before + $area}]
    incr flops_before

    $inst rename ${name}_plain
    set scan [odb::dbInst_create $block $twin $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            set pin [[$iterm getMTerm] getName]
            $iterm disconnect
            [$scan findITerm $pin] connect $net
        }
    }
    set q [[$scan findITerm Q] getNet]
    if {$q eq "NULL"} {
        error "$name has no net on Q"
    }
    [$scan findITerm SCD] connect $q
    odb::dbInst_destroy $inst
    set area_after [expr {$area_after + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
}
set flops_after 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr flops_after
    }
}
if {$flops_after != $flops_before} {
    error "$flops_before flops before the scan swap and $flops_after scan flops after it"
}

# SUPPLY CONNECTIONS
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

# REPORT
set report [open $build/2_floorplan.rpt w]
puts $report [format "arrangement %s" $arrangement]
puts $report [format "cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
puts $report [format "core %.2f x %.2f um (%.3f mm2), ratio %.2f, least %.1f x %.1f" $width $height \
    [expr {$width * $height / 1e6}] [expr {$width / $height}] $least_width $least_height]
puts $report [format "die %.2f x %.2f um" $die_width $die_height]
puts $report [format "utilization %.1f%% of the core less macros" \
    [expr {100.0 * $cell_area / ($width * $height - $macro_area)}]]
puts $report [format "scan flops %d of %d, %d left out, flop area %.0f um2 before and %.0f um2 after" \
    $flops_after [expr {$flops_before + $flops_excluded}] $flops_excluded $area_before $area_after]
foreach inst [concat $avg $ct] {
    set box [$inst getBBox]
    puts $report [format "%-40s %-5s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $report
report_design_area

write_db $build/2_floorplan.odb
