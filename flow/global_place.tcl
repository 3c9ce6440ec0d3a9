source flow/settings.tcl
set_thread_count $threads

read_db $build/3_pdn.odb
source flow/timing.tcl
source flow/parasitics.tcl
read_sdc $::env(SDC)
set_dont_use $dont_use

set reports $build/4_1_gpl
file mkdir $reports

# CONSTRAINT CHECKS
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $reports/check_setup.rpt

# GLOBAL PLACEMENT
# A site of padding beside every cell spreads free space evenly among the logic, so that the buffers which repair adds
# after this stage land next to their nets. Detailed placement keeps it (settings.tcl).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -global -right $global_padding
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20 -min_distance 2
global_placement -timing_driven -density $place_density

# REPORTS
estimate_parasitics -placement
sta::redirect_file_begin $reports/area.rpt
report_design_area
sta::redirect_file_end
report_worst_slack -max > $reports/slack.rpt
report_tns >> $reports/slack.rpt

# Cells added since the floorplan have no supply connections yet.
global_connect
write_db $build/4_1_gpl.odb
