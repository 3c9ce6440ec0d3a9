source flow/settings.tcl
set_thread_count $threads

read_db $build/5_1_groute.odb
source flow/timing.tcl
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

set reports $build/5_droute
file mkdir $reports

# DETAILED ROUTE
set_routing_layers -signal $routing_layers -clock $clock_layers
detailed_route -save_guide_updates -verbose 1 \
    -droute_end_iter $droute_iterations -output_drc $reports/drc.rpt
write_db $build/5_2_droute_first.odb

# ANTENNAS AFTER ROUTING
# Wires that detailed routing lengthened can break the ratio again.
source flow/incremental.tcl
if {[check_antennas -report_file $reports/antenna_first.rpt] > 0} {
    repair_routed_antennas $reports
}
check_antennas -report_file $reports/antenna.rpt

global_connect
write_db $build/5_2_droute.odb
