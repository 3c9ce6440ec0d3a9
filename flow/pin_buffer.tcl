# Buffers beside pins, for the global-route and ECO stages: the free place nearest to a point on the rows, a buffer
# there driving one pin, and the inputs that a check_antennas report finds over the ratio.

# Occupied spans of each row, {y {xmin xmax ...}}, in database units.
proc row_spans {} {
    set spans {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    return $spans
}

# The free place nearest to a point for a cell of the given master, {x y orient} in database units, within
# eco_buffer_rows rows of the point, or the given number of rows; rows stop at the macros' halos.
proc free_place {spans x y master {rows ""}} {
    if {$rows eq ""} {
        set rows $::eco_buffer_rows
    }
    set best ""
    set width [$master getWidth]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        if {abs($row_y - $y) > $rows * [$box dy]} continue
        set site [[$row getSite] getWidth]
        set taken [lsort -integer -index 0 [lmap span [expr {[dict exists $spans $row_y] ? [dict get $spans $row_y] : {}}] {
            lrange $span 0 1}]]
        set start [$box xMin]
        foreach span [concat $taken [list [list [$box xMax] [$box xMax]]]] {
            lassign $span a b
            set gap_end [expr {min($a, [$box xMax])}]
            if {$gap_end - $start >= $width} {
                set cx [expr {min(max($x - $width / 2, $start), $gap_end - $width)}]
                set cx [expr {$start + (($cx - $start) / $site) * $site}]
                set cost [expr {abs($cx + $width / 2 - $x) + abs($row_y - $y)}]
                if {$best eq "" || $cost < [lindex $best 3]} {
                    set best [list $cx $row_y [$row getOrient] $cost]
                }
            }
            set start [expr {max($start, $b)}]
        }
    }
    return [lrange $best 0 2]
}

# A buffer at the free place nearest to a macro pin, driving that pin alone, or none where that place is more than
# macro_buffer_reach from the pin. A pin on a face towards the core edge looks onto the pin band of a wiring strip
# (flow/floorplan.tcl), and past it onto rows at the strip's mouth. Before the pin bands, in a trial on the sixteenth
# pass's database the nearest free place to addr0[0] on ct_mem[0]'s west face lay beyond the macro, 426 um away,
# and the pin's slew rose from 0.601 to 1.148 ns. Rows are searched 40 up and down (109 um), so that the mouth of a
# strip, about 86 um from the pins at its middle, is in reach when the band is full. The antenna diodes take sites
# there too: in the nineteenth pass the nearest free place to ct_mem[0]'s addr0[0] lay 116 um away, a reach of
# 100 um left the pin at 0.501 ns, and its driver was a buf_12 about 840 um away.
set macro_buffer_reach 120.0
proc insert_pin_buffer {spans iterm master prefix index} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set place [free_place $spans $px $py $master 40]
    if {$place eq ""} {
        return ""
    }
    lassign $place x y orient
    set bx [expr {$x + [$master getWidth] / 2}]
    set by [expr {$y + [$master getHeight] / 2}]
    if {abs($bx - $px) + abs($by - $py) > $::macro_buffer_reach * $dbu} {
        return ""
    }
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$index]
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${prefix}_net_$index]
    $iterm disconnect
    $iterm connect $out
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    return $buffer
}

# The buffer that takes a long wire off an input over the antenna ratio; its input is a gate of 0.7425 um2.
set antenna_buffer sky130_fd_sc_hd__buf_8

# The input pins over the ratio in a check_antennas report: not clock nets, not diodes.
proc antenna_input_pins {report_file} {
    set block [ord::get_db_block]
    set pins {}
    set in [open $report_file]
    set net NULL
    set take 0
    while {[gets $in line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> name]} {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "ECO: net $name of the antenna report not found"
            }
            set take 0
        } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> inst_name term master]} {
            set iterm ""
            foreach candidate [$net getITerms] {
                if {[[$candidate getMTerm] getName] eq $term && [[$candidate getInst] getName] eq $inst_name} {
                    set iterm $candidate
                }
            }
            if {$iterm eq ""} {
                error "ECO: pin $inst_name/$term of the antenna report not found on [$net getName]"
            }
            set take [expr {![string match *diode* $master] && [$net getSigType] ne "CLOCK" &&
                            [$iterm isInputSignal]}]
        } elseif {$take && [string match *VIOLATED* $line]} {
            lappend pins $iterm
            set take 0
        }
    }
    close $in
    return $pins
}
