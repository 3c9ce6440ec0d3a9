source flow/settings.tcl
set_thread_count $threads

# One corner a session, because with several corners loaded the fast view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set lib_tt $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set lib [dict get [list ss $lib_ss tt $lib_tt ff $lib_ff] $corner]
set views $build/views

read_db $build/6_final.odb
read_liberty $lib
foreach sram_lib $sram_libs {
    read_liberty $sram_lib
}
read_spef $views/limpet_$corner.spef

# FUNCTIONAL CONSTRAINTS
# write_timing_model counts a port's driving cell into every arc from that port, clock ports included, and the
# chip's own drivers stand in for them. The SDC is therefore read with set_driving_cell switched off.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# TIMING VIEW
write_timing_model -library_name limpet_$corner -cell_name limpet $views/limpet_$corner.lib

# SUPPLY PINS
# The model lists the supplies as signal inputs. They go back as the power and ground pins that the abstract and
# the power netlist name, at the corner's voltage.
set file [open $views/limpet_$corner.lib]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "limpet_$corner.lib has no nominal voltage"
}
foreach {net type level} [list VPWR primary_power $voltage VGND primary_ground 0.0] {
    set pin "pg_pin(\"$net\") \{\n      voltage_name : $net;\n      pg_type : $type;\n    \}"
    if {![regsub "pin\\(\"$net\"\\) \\{\[^\{\}\]*\\}" $text $pin text]} {
        error "limpet_$corner.lib has no $net pin"
    }
    regsub {(\n\s*nom_voltage[^\n]*)} $text "\\1\n  voltage_map ($net, $level);" text
}
set file [open $views/limpet_$corner.lib w]
puts -nonewline $file $text
close $file
