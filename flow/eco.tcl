source flow/settings.tcl
set_thread_count $threads

read_db $build/5_2_droute.odb
source flow/timing.tcl
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use $dont_use

set reports $build/5_eco
file mkdir $reports

# EXTRACTED PARASITICS
# The routed wires were extracted with the kit's rules in a session of their own (extract.tcl), so that the repair
# sees the delays that the routing gives and not the estimates of global route.
read_spef -corner ss $reports/routed.spef
read_spef -corner ff $reports/routed.spef

set block [ord::get_db_block]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$setup >= 0.0 && $hold >= 0.0 && $electrical == 0} {
    puts "ECO: no timing or electrical miss on the routed database, nothing changed"
    write_db $build/5_3_eco.odb
    exit
}

# STATE BEFORE THE CHANGE
# Each instance's master and each net's pins are kept, so that only what the repair touched moves and is rerouted.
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
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# REPAIR
# Slew and capacitance first, on the routed wires' delays (the first pass found 6,448 slew misses at ss that the
# estimates of global route had not shown, runs/first-pass.rst); then hold, since hold buffers cost setup; then
# setup, which resizes cells and leaves hold alone.
global_route -start_incremental -allow_congestion
repair_design_all_nets
repair_timing -hold -hold_margin $hold_margin_route
repair_timing -setup -repair_tns 100

# PLACEMENT OF NEW AND RESIZED CELLS
# Unchanged cells are locked, so that legalization moves only the cells that the repair added or resized.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $name
    }
}
set_detail_padding
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# Only legality is checked, since the unchanged cells keep the spacing of the placement that they came with.
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# WIRES OF TOUCHED NETS
# A net whose pins changed, or whose cells moved or changed size, loses its wires and is routed again.
set moved {}
foreach name $changed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set moved [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set moved $name 1
    }
}
set destroyed 0
foreach name [dict keys $moved] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
set out [open $reports/changes.rpt w]
puts $out "[llength $changed] instances added or resized, [dict size $moved] nets touched, $destroyed wires destroyed"
close $out
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# DETAILED ROUTE OF THE TOUCHED NETS
set_routing_layers -signal $routing_layers -clock $clock_layers
detailed_route -save_guide_updates -verbose 1 \
    -droute_end_iter $droute_iterations -output_drc $reports/drc.rpt
if {[check_antennas -report_file $reports/antenna_first.rpt] > 0} {
    repair_antennas -iterations $antenna_post_route_passes -ratio_margin $antenna_margin
    check_placement -verbose
    detailed_route -save_guide_updates -verbose 1 \
        -droute_end_iter $droute_antenna_iterations -output_drc $reports/drc.rpt
}
check_antennas -report_file $reports/antenna.rpt
global_connect
write_db $build/5_3_eco.odb
