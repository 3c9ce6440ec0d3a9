source flow/settings.tcl
set_thread_count $threads

read_db $build/5_3_eco.odb
source flow/timing.tcl
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

set reports $build/6_final
file mkdir $reports

# SHORTS TO THE RAILS
# In the build of 5d97b63 the ECO stage's router ended with three met1 wires shorted to the cell rails among the
# dense cells below the south-west corner of ct_mem[1], which no later step touches. Each signal net that the last
# route's report shows shorted to VPWR or VGND loses its wires here and is routed again with the rest in place.
set last_drc $build/5_eco/round_2/drc.rpt
if {![file exists $last_drc]} {
    set last_drc $build/5_droute/drc.rpt
}
set handle [open $last_drc]
set rail_nets {}
foreach line [split [read $handle] \n] {
    if {![regexp {^\s*srcs: net:(\S+) net:(\S+)$} $line -> first second]} continue
    set pair [lsort [list [string map {\\ {}} $first] [string map {\\ {}} $second]]]
    set rails [lsearch -all -inline -regexp $pair {^(VPWR|VGND)$}]
    set signal [lsearch -inline -not -regexp $pair {^(VPWR|VGND)$}]
    if {[llength $rails] == 1 && $signal ni $rail_nets} {
        lappend rail_nets $signal
    }
}
close $handle
set rail_report [open $reports/rail_shorts.rpt w]
puts $rail_report "[llength $rail_nets] nets shorted to a rail in $last_drc: $rail_nets"
if {[llength $rail_nets] > 0} {
    set block [ord::get_db_block]
    global_route -start_incremental -allow_congestion
    foreach name $rail_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "net $name of $last_drc is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
    set_routing_layers -signal $routing_layers -clock $clock_layers
    detailed_route -save_guide_updates -verbose 1 -droute_end_iter $droute_iterations -output_drc $reports/drc.rpt
    puts $rail_report "routed again, see $reports/drc.rpt"
}
close $rail_report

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
