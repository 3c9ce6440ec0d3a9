source flow/settings.tcl
set_thread_count $threads

read_db $build/5_cts.odb
source flow/timing.tcl
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_dont_use $dont_use

set reports $build/5_shift
file mkdir $reports

# SHIFT-MODE HOLD REPAIR
# The flow times functional mode only, and the first whole sign-off run found removal misses in shift mode alone:
# rst_host_n reaches the clk_host reset synchronizer and the FIFO's host-side flops 0.798 ns too early at ss, since
# scan_clk reaches them about 4 ns after the port (runs/first-pass.rst). Shift mode's hold and removal checks are
# repaired here, on the placed tree, with the shift SDC alone. The buffers sit on scan and reset paths, which
# functional mode either holds constant or bounds with a maximum delay.
estimate_parasitics -placement
report_worst_slack -min > $reports/hold_before.rpt
report_checks -path_delay min -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end >> $reports/hold_before.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -format end >> $reports/hold_before.rpt
repair_timing -hold -hold_margin $shift_hold_margin
set_detail_padding
detailed_placement -max_displacement {1000 200}
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -min > $reports/hold.rpt
report_tns -min >> $reports/hold.rpt
report_worst_slack -max >> $reports/hold.rpt
report_checks -path_delay min -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end >> $reports/hold.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -format end >> $reports/hold.rpt

global_connect
write_db $build/5_shift.odb
