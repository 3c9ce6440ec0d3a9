# Changes to a routed database are rerouted net by net. A snapshot of each instance's master and place and of each
# net's pins is taken before the change, and afterwards only the nets that the change touched lose their wires.

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc routed_snapshot {} {
    set block [ord::get_db_block]
    set instances {}
    foreach inst [$block getInsts] {
        dict set instances [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] [net_pins $net]
    }
    return [list $instances $nets]
}

# Standard cells that the snapshot holds are locked, so that legalization moves only new or resized cells.
proc lock_snapshot {snapshot} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isBlock]} continue
        if {![dict exists [lindex $snapshot 0] $name]} continue
        if {[lindex [dict get [lindex $snapshot 0] $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# A net whose pins changed loses its wires. A resized cell keeps the wires on its pins, which the router mends
# where the new pin shapes leave them open or shorted, so that a resized flop does not take its whole clock leaf
# and scan net with it. Returns the counts of changed instances, touched nets and destroyed wires.
proc unroute_changes {snapshot} {
    set block [ord::get_db_block]
    lassign $snapshot instances nets
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $instances $name] || [dict get $instances $name] ne $now} {
            incr changed
        }
    }
    set touched 0
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $nets $name] && [dict get $nets $name] eq [net_pins $net]} continue
        incr touched
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return [list $changed $touched $destroyed]
}

# ANTENNA REPAIR ON A ROUTED DATABASE
# Diodes go into free sites beside the breaking pins while every other cell is locked, and the repair takes the wires
# off the nets that get a diode, so only those nets are routed again. When cells moved aside for the diodes and the
# router ran over the whole block again, it restarted from 7,136 violations and ended at 1,444 (runs/third-pass.rst).
proc repair_routed_antennas {reports} {
    global antenna_post_route_passes antenna_margin droute_antenna_iterations
    set snapshot [routed_snapshot]
    global_route -start_incremental -allow_congestion
    set locked [lock_snapshot $snapshot]
    repair_antennas -iterations $antenna_post_route_passes -ratio_margin $antenna_margin
    unlock $locked
    set_placement_padding -global -left 0 -right 0
    check_placement -verbose
    set_detail_padding
    lassign [unroute_changes $snapshot] changed touched destroyed
    set out [open $reports/antenna_changes.rpt w]
    puts $out "$changed instances added or moved, $touched nets touched, $destroyed further wires destroyed"
    close $out
    global_route -end_incremental -allow_congestion
    detailed_route -save_guide_updates -verbose 1 \
        -droute_end_iter $droute_antenna_iterations -output_drc $reports/drc.rpt
}
