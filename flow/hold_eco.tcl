source flow/settings.tcl
set_thread_count $threads

# HOLD AND REMOVAL ON THE ROUTED DATABASE, ONE MODE A SESSION
# The ECO stage repairs hold in functional mode at ss and ff only where a path misses, and shift mode's hold is
# repaired on the placed tree alone (shift_hold.tcl). Sign-off also times the typical corner and the shift mode on
# its own extraction. In the seventeenth pass the ECO stage's last extraction put the worst functional removal at
# +0.004 ns (the FIFO's write pointer, reset from host_up) and the worst shift removal at +0.0001 ns (rst_core_n to
# u_rst_core), and sign-off found -0.0015 ns at tt and -0.0029 ns at ff on those endpoints (runs/seventeenth-pass.rst).
# Here every endpoint under hold_margin_route in the session's mode gets its hold buffers, placed with every other
# cell locked, and only the nets whose pins changed are routed again. HOLD_MODE names the mode, HOLD_IN and HOLD_OUT
# the databases and HOLD_SPEF the extraction of HOLD_IN, without its corner suffix.
set mode $::env(HOLD_MODE)
read_db $::env(HOLD_IN)
source flow/timing.tcl
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_dont_use $dont_use
foreach corner {ss ff} {
    read_spef -corner $corner $::env(HOLD_SPEF)_$corner.spef
}
source flow/incremental.tcl

set reports $build/5_hold
file mkdir $reports
set report [open $reports/$mode.rpt w]
set before [sta::worst_slack -min]
set setup_before [sta::worst_slack -max]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end > $reports/${mode}_before.rpt
puts $report [format "%s: worst hold %.4f ns, worst setup %.3f ns before" $mode $before $setup_before]

if {$before >= $hold_margin_route} {
    puts $report "no endpoint under $hold_margin_route ns, nothing changed"
    close $report
    write_db $::env(HOLD_OUT)
    exit
}

set snapshot [routed_snapshot]
global_route -start_incremental -allow_congestion
set count [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $hold_margin_route
set added [expr {[llength [[ord::get_db_block] getInsts]] - $count}]
set locked [lock_snapshot $snapshot]
set_detail_padding
detailed_placement
unlock $locked
set_placement_padding -global -left 0 -right 0
check_placement -verbose
if {[sta::worst_slack -max] < 0.0} {
    error [format "hold ECO: setup %.3f ns missed in %s mode after the hold repair" [sta::worst_slack -max] $mode]
}
lassign [unroute_changes $snapshot] changed touched destroyed
puts $report [format "%d hold buffers, %d instances added or moved, %d nets touched, %d wires destroyed" $added \
    $changed $touched $destroyed]
puts $report [format "on the estimate of the new wires: worst hold %.4f ns, worst setup %.3f ns" \
    [sta::worst_slack -min] [sta::worst_slack -max]]
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${mode}_congestion.rpt

# DETAILED ROUTE OF THE TOUCHED NETS
set_routing_layers -signal $routing_layers -clock $clock_layers
detailed_route -save_guide_updates -verbose 1 \
    -droute_end_iter $droute_iterations -output_drc $reports/${mode}_drc.rpt
if {[check_antennas -report_file $reports/${mode}_antenna_first.rpt] > 0} {
    repair_routed_antennas $reports
}
check_antennas -report_file $reports/${mode}_antenna.rpt
close $report
global_connect
write_db $::env(HOLD_OUT)
