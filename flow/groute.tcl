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

# An SRAM input holds 0.06 um2 of gate in the run-time LEF, and a diode raises the limit on met4 by only 174, so the
# diodes pass only a short wire into it. In the twenty-first pass's first global route the repair's three passes left
# 32 nets over the ratio, 31 of them at SRAM inputs (side-area ratios of 8,031 to 21,287 on met3 and met4), and
# their diodes filled the pin band under avg_mem[5] with 392 cells, so that a trial of the ECO stage's buffers on that
# database found no place within 120 um for 8 of that macro's 18 (runs/twenty-first-pass.rst). Each SRAM input over the ratio on the global route therefore gets a buffer of
# its own at the free place nearest to it first, as in the ECO stage, and the diodes follow. Cell inputs are left to
# the diodes, which find rows beside them.
source flow/pin_buffer.tcl
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
check_antennas -report_file $reports/antenna_sram.rpt
set spans [row_spans]
global_route -start_incremental
set sram_pins 0
set sram_buffers 0
set sram_placed 0
set out [open $reports/antenna_sram_pins.rpt w]
foreach iterm [antenna_input_pins $reports/antenna_sram.rpt] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    incr sram_pins
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set buffer [insert_pin_buffer $spans $iterm [[ord::get_db] findMaster $antenna_buffer] groute_antenna \
        [incr sram_buffers]]
    if {$buffer eq ""} {
        puts $out [format "%-60s left: no free site within %.0f um" $name $macro_buffer_reach]
        continue
    }
    incr sram_placed
    set box [$buffer getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $buffer]
    puts $out [format "%-60s buffered at %.1f %.1f" $name [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}]]
}
puts $out "$sram_pins SRAM inputs over the antenna ratio, $sram_placed buffered"
close $out
puts "SRAM inputs over the antenna ratio: $sram_pins, $sram_placed buffered"
set_placement_padding -global -left 0 -right 0
check_placement -verbose
set_detail_padding
if {[catch {global_route -end_incremental -congestion_report_file $reports/congestion_antenna.rpt} message]} {
    error "global route after the SRAM antenna buffers ends with overflow ($message)"
}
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
