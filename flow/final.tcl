source flow/settings.tcl
set_thread_count $threads

read_db $build/5_3_eco.odb
source flow/timing.tcl
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

set reports $build/6_final
file mkdir $reports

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
