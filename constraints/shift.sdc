source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]

set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds scan_mode high: the three root muxes pass scan_clk to every register and the
# reset synchronizers are bypassed. scan_en is left free, so that its tree to the scan flops and
# clock gate test enables is timed.
set_case_analysis 1 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their own delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_core clk_cfg clk_host scan_clk}]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {sw_sel[*]}]

# The SRAM address and mask pins have a 0.04 ns slew limit that no cell meets at ss, so sign-off holds
# them to this design limit. set_max_transition takes no pins, so the 0.5 ns of the integration notes
# is not held here: the ECO stage buffers such a pin over 0.45 ns on the routed extraction, and
# tests/macro_slew measures them on sign-off's. Half the cells' own 1.5 ns limit leaves the logic at
# 0.75 ns, because 0.5 ns everywhere added 7,900 buffers (+19% area) at placement.
set_max_transition 0.75 [current_design]

# PORTS
# The tester drives and samples every port on scan_clk, with 40% of the period outside the block.
# The functional clock ports reach only the root muxes' unselected inputs, and get the same budget
# so that no input is left without one.
set scan_edge [at_mean_arrival scan_clk]
set shift_inputs [get_ports -filter "direction == input" {adc_* cfg_* res_* rst_* clk_core clk_cfg clk_host scan_en scan_in[*]}]
set shift_outputs [all_outputs]
set_input_delay {*}$scan_edge -max 16.0 $shift_inputs
set_input_delay {*}$scan_edge -min 0.0 $shift_inputs
set_output_delay {*}$scan_edge -max 16.0 $shift_outputs
set_output_delay {*}$scan_edge -min 0.0 $shift_outputs
