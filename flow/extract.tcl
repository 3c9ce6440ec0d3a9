source flow/settings.tcl
set_thread_count $threads

# Extraction orders the routed wires in memory and joins the open pieces of an unfinished route with diagonal
# segments, which the detailed router then refuses (DRT-1010). It therefore runs in a session of its own that
# writes no database, and the ECO reads its SPEF.
set name $::env(EXTRACT_NAME)
read_db $::env(EXTRACT_DB)
source flow/timing.tcl
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

set reports $build/5_eco
file mkdir $reports

# PARASITICS
# One SPEF for each timing corner, on the kit's rules for its RC corner: the ECO stage repairs on the wires that
# sign-off times (in the tenth pass, extracted on the typical rules alone, the ECO saw 10 slew misses at ss where
# sign-off saw 35).
source flow/rcx.tcl
foreach corner {ss ff} {
    extract_corner $corner $reports/${name}_$corner.spef
}
foreach corner {ss ff} {
    read_spef -corner $corner $reports/${name}_$corner.spef
}

# REPORTS
set out [open $reports/slack_$name.rpt w]
puts $out [format "worst setup slack %.3f ns, tns %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $out [format "worst hold slack %.3f ns, tns %.3f ns" [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $out [format "%d slew and %d capacitance misses" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $out
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -format end > $reports/hold_ff_ends_$name.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end > $reports/setup_ss_ends_$name.rpt
