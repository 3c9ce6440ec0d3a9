source flow/settings.tcl
set_thread_count $threads

read_db $build/5_shift.odb
source flow/timing.tcl
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use $dont_use

set reports $build/5_groute
file mkdir $reports
file delete -force $reports/congestion.rpt

# ROUTING LAYERS
# Capacity is cut here and not before placement, because the placer reads the same adjustments and inflates cells.
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_detail_padding

# GLOBAL ROUTE
# Without -allow_congestion the router stops with an error when overflow is left after its last iteration, and
# detailed routing must not start then. The congestion report can also list cells of the two-dimensional pass that
# the layer assignment resolved, so it is kept for reading but does not decide.
if {[catch {global_route -verbose -congestion_iterations $congestion_iterations \
        -congestion_report_file $reports/congestion.rpt} message]} {
    write_db $build/5_1_groute_first.odb
    error "global route ends with overflow ($message), see $reports/congestion.rpt"
}
write_db $build/5_1_groute_first.odb

# ELECTRICAL REPAIR ON ROUTE ESTIMATES
# The tree stage's repair works on placement estimates, which miss the detours of wires round the dense logic: in
# the fifth pass 451 pins broke the slew limit at ss after extraction, and on this route's estimate 396 do. They are
# repaired here, and the block is routed again from the start, because incremental routing of each repaired net ran
# the router's congestion iterations again and had not ended after 25 minutes. A wire-length limit at the tree stage
# instead buffered 1,928 wires and overflowed the correlator logic (runs/routing-hotspot.rst). The timer goes back
# to placement estimates while the router runs. Even so, the second route's log shows warnings EST-0026 (missing
# route to a pin) up to the message limit of 1,000, all before the route's final report. In a run of the same steps
# with that warning suppressed during the second route and allowed again after it, the estimate after the route
# gave none.
estimate_parasitics -global_routing
repair_design_all_nets -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
estimate_parasitics -placement
set_detail_padding
detailed_placement -max_displacement {1000 200}
check_placement -verbose
if {[catch {global_route -verbose -congestion_iterations $congestion_iterations \
        -congestion_report_file $reports/congestion_repair.rpt} message]} {
    write_db $build/5_1_groute_repair.odb
    error "global route after electrical repair ends with overflow ($message)"
}
write_db $build/5_1_groute_repair.odb

# HOLD ON ROUTE ESTIMATES
# The tree stage repairs hold on placement estimates, and on the global route's estimate a few clk_core to clk_cfg
# paths then missed by 0.01 ns under the 0.75 ns hold window. Hold alone is repaired here, and only the nets that
# the repair touched are routed again.
estimate_parasitics -global_routing
if {[sta::worst_slack -min] < $hold_margin_route} {
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin_route
    set_detail_padding
    detailed_placement -max_displacement {1000 200}
    check_placement -verbose
    if {[catch {global_route -end_incremental -congestion_report_file $reports/congestion_hold.rpt} message]} {
        error "global route after hold repair ends with overflow ($message)"
    }
}

# ANTENNAS
# The SRAM inputs carry a gate area of 0.06 um2 in the run-time LEF, which stands for the macro's inner wiring that the
# abstract leaves out, so nets into them are protected too. Three passes,
# because in the build of 5d97b63 the fourth and fifth passes raised the nets over the ratio from 14 to 32 and the
# route after the fifth had not ended in 40 minutes. The detailed-route stage has its own antenna round.
#
# The pin bands in the edge strips (flow/floorplan.tcl) are opened first: their hard blockages kept the placer and
# the repairs out, and the diodes for the macro faces towards the die's edge go there.
set opened 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        incr opened
    }
}
puts "pin bands opened: $opened"
repair_antennas -iterations 3 -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $reports/antenna.rpt

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max > $reports/slack.rpt
report_tns -max >> $reports/slack.rpt
report_worst_slack -min >> $reports/slack.rpt
report_tns -min >> $reports/slack.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end > $reports/setup_ss_ends.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -format end > $reports/hold_ff_ends.rpt
report_clock_latency -scenes ss > $reports/latency.rpt
report_clock_latency -scenes ff >> $reports/latency.rpt
sta::redirect_file_begin $reports/area.rpt
report_design_area
sta::redirect_file_end

global_connect
write_db $build/5_1_groute.odb
