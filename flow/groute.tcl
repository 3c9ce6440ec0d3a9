source flow/settings.tcl
set_thread_count $threads

read_db $build/4_place.odb
source flow/timing.tcl
source flow/parasitics.tcl
read_sdc $::env(SDC)

# ROUTING LAYERS
# Capacity is cut here and not before placement, because the placer reads the same adjustments and inflates cells.
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The clock nets have no tree yet, and routed as ordinary nets they would add congestion that the tree will not have.
# Every net over 100 pins is a clock net (signal nets stop near 60 after repair), so the limit leaves out those.
set reports $build/5_groute
file mkdir $reports
set skip_fanout 100
set skipped [open $reports/skipped_nets.rpt w]
foreach net [[ord::get_db_block] getNets] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getSigType] eq "SIGNAL" && $pins > $skip_fanout} {
        puts $skipped [format "%-24s %5d pins" [$net getName] $pins]
    }
}
close $skipped
global_route -allow_congestion -verbose -skip_large_fanout_nets $skip_fanout -congestion_report_file $reports/congestion.rpt

# TIMING ON ROUTE ESTIMATES
estimate_parasitics -global_routing
report_worst_slack -max > $reports/slack.rpt
report_tns >> $reports/slack.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end > $reports/setup_ss_ends.rpt

write_db $build/5_groute.odb
