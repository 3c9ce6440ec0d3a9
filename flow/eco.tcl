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
source flow/incremental.tcl
set snapshot [routed_snapshot]

# REPAIR
# Slew and capacitance first, on the routed wires' delays (the first pass found 6,448 slew misses at ss that the
# estimates of global route had not shown, runs/first-pass.rst); then hold, since hold buffers cost setup; then
# setup, which resizes cells and leaves hold alone.
global_route -start_incremental -allow_congestion
repair_design_all_nets
repair_timing -hold -hold_margin $hold_margin_route
repair_timing -setup -repair_tns 100

# PLACEMENT OF NEW AND RESIZED CELLS
set locked [lock_snapshot $snapshot]
set_detail_padding
detailed_placement
unlock $locked
# Only legality is checked, since the unchanged cells keep the spacing of the placement that they came with.
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# WIRES OF TOUCHED NETS
# A net whose pins changed, or whose cells moved or changed size, loses its wires and is routed again.
lassign [unroute_changes $snapshot] changed touched destroyed
set out [open $reports/changes.rpt w]
puts $out "$changed instances added, resized or moved, $touched nets touched, $destroyed wires destroyed"
close $out
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# DETAILED ROUTE OF THE TOUCHED NETS
set_routing_layers -signal $routing_layers -clock $clock_layers
detailed_route -save_guide_updates -verbose 1 \
    -droute_end_iter $droute_iterations -output_drc $reports/drc.rpt
if {[check_antennas -report_file $reports/antenna_first.rpt] > 0} {
    repair_routed_antennas $reports
}
check_antennas -report_file $reports/antenna.rpt
global_connect
write_db $build/5_3_eco.odb
