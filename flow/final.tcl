source flow/settings.tcl
set_thread_count $threads

read_db $build/5_4_hold.odb
source flow/timing.tcl
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

set reports $build/6_final
file mkdir $reports

# PIN JOGS
# The router reaches a turned corner-turn macro's side pin on met4 along the face, and enters din0[24] from a jog on
# met1's crosswise line 0.37 um below the pin centre, through the 0.30 um gap above the unconnected dout0[9]. The
# wire's end lies 0.03 um inside dout0[9], a short that it kept through every route and ECO round since the
# eleventh pass, and neither a met4 track grid through the pin centres nor a blockage over the gap moved it
# (runs/macro-chains-and-eco-trials.rst). Where a net's met4 wire overlaps an unconnected macro pin in such a
# pattern (a vertical wire, a crosswise jog and a last piece into the net's own pin), the jog moves onto the end
# point inside the pin and the vertical wire grows to meet it, if every new edge keeps the layer's spacing from
# all other shapes; the last piece goes. Anything else is left for sign-off to find.
source flow/pin_jogs.tcl
set jog_report [open $reports/pin_jogs.rpt w]
puts $jog_report "[repair_pin_jogs $jog_report] jogs moved"
close $jog_report

# FILL
# Filler cells close every row gap, so that the wells and implants run unbroken between cells.
filler_placement $fill_cells
check_placement -verbose
global_connect

# NAMES
# A net that shares its name with an instance cannot be written as Verilog that other tools read back.
set instance_names {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set instance_names [$inst getName] 1
}
set clashes {}
foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $instance_names [$net getName]]} {
        lappend clashes [$net getName]
    }
}
if {[llength $clashes] > 0} {
    error "[llength $clashes] nets share a name with an instance, first [lindex $clashes 0]"
}

# DATABASE, DEF AND NETLIST
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_power.v

# REPORTS
sta::redirect_file_begin $reports/area.rpt
report_design_area
sta::redirect_file_end
