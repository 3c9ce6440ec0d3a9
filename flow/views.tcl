source flow/settings.tcl
set_thread_count $threads

# One corner a session, because with several corners loaded the fast view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set lib [dict get [list ss $lib_ss ff $lib_ff] $corner]
set views $build/views
file mkdir $views

read_db $build/6_final.odb
read_liberty $lib
foreach sram_lib $sram_libs {
    read_liberty $sram_lib
}
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $views/limpet_$corner.spef
read_spef $views/limpet_$corner.spef

# TIMING VIEW
write_timing_model -library_name limpet_$corner $views/limpet_$corner.lib

# PHYSICAL VIEWS AND NETLIST
# The abstract and the netlist do not depend on the corner, so only the slow session writes them.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/limpet.lef
    write_verilog $views/limpet.v
    file copy -force $::env(SDC) $views/[file tail $::env(SDC)]
}
