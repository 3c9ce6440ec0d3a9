source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 13.333 [get_ports clk_core]
create_clock -name clk_host -period 20.000 [get_ports clk_host]

# clk_cfg is entered as exactly twice the clk_core period (26.666 ns, not 26.667), because with the
# rounded figure the timer finds edges 1 ps apart between the two clocks and times clk_core to clk_cfg
# paths against them.
create_clock -name clk_cfg -period 26.666 [get_ports clk_cfg]

set_clock_uncertainty -setup 0.40 [get_clocks clk_core]
set_clock_uncertainty -setup 0.80 [get_clocks clk_cfg]
set_clock_uncertainty -setup 0.60 [get_clocks clk_host]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip clock unit makes clk_cfg from clk_core with a divider flop, so clk_cfg can reach its pin from 0.05 ns
# before to 0.70 ns after clk_core reaches its own: the flop's clock-to-output (dfxtp_2 into a clock buffer, 0.20 ns
# at ff to 0.65 ns at ss) plus 0.05 ns of route mismatch. Each direction takes the side of that range that hurts it.
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_cfg] -setup 0.85
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_cfg] -hold 0.75
set_clock_uncertainty -from [get_clocks clk_cfg] -to [get_clocks clk_core] -setup 1.10
set_clock_uncertainty -from [get_clocks clk_cfg] -to [get_clocks clk_core] -hold 0.10

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds both scan controls low: the root muxes pass the functional clocks, and
# the scan muxes and clock gate test enables are closed.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# ADC INPUTS
set core_edge [at_mean_arrival clk_core]
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$core_edge -max 6.0 $adc_inputs
set_input_delay {*}$core_edge -min 0.0 $adc_inputs

# SWITCH SELECTS
set_output_delay {*}$core_edge -max 6.7 [get_ports {sw_sel[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {sw_sel[*]}]

# CONFIGURATION PORT
set cfg_edge [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports cfg_* -filter "direction == input"]
set cfg_outputs [get_ports cfg_* -filter "direction == output"]
set_input_delay {*}$cfg_edge -max 10.7 $cfg_inputs
set_input_delay {*}$cfg_edge -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_edge -max 10.7 $cfg_outputs
set_output_delay {*}$cfg_edge -min 0.0 $cfg_outputs

# RESULT PORT
set host_edge [at_mean_arrival clk_host]
set res_inputs [get_ports res_* -filter "direction == input"]
set res_outputs [get_ports res_* -filter "direction == output"]
set_input_delay {*}$host_edge -max 9.0 $res_inputs
set_input_delay {*}$host_edge -min 0.0 $res_inputs
set_output_delay {*}$host_edge -max 9.0 $res_outputs
set_output_delay {*}$host_edge -min 0.0 $res_outputs

# SCAN INPUTS
# scan_in reaches only the scan data pin of each chain's first flop, which the timer checks whatever the scan
# enable holds. It gets the share of a clk_core period that shift mode gives it of scan_clk.
set_input_delay {*}$core_edge -max 5.333 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[*]}]

# RESETS
# rst_core_n is asynchronous and enters only u_rst_core. It is bounded to one clk_core period rather
# than cut, so that it is buffered and timed, and has no hold relation. Its synchronized output also
# clears the core reset bridge on clk_host, which the FIFO crossing bound below covers.
set_max_delay -ignore_clock_latency 13.333 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# rst_cfg_n is asynchronous and enters only u_rst_cfg. It is bounded to one clk_cfg period rather
# than cut, and has no hold relation.
set_max_delay -ignore_clock_latency 26.666 -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]

# rst_host_n is asynchronous and enters only u_rst_host. It is bounded to one clk_host period rather
# than cut, and has no hold relation. Its synchronized output also clears the host reset bridge on
# clk_core, which the FIFO crossing bound below covers.
set_max_delay -ignore_clock_latency 20.000 -from [get_ports rst_host_n]
set_false_path -hold -from [get_ports rst_host_n]

# RESULT FIFO CROSSINGS
# clk_host is asynchronous to clk_core, and the only paths between them are in the result FIFO: the
# Gray pointers, the reset bridges and handshake flags of its two sides, and the words that the host
# side reads under a synchronized pointer. Each is bounded to one clk_core period, so that the
# pointer bits arrive within a cycle of one another, and none has a hold relation.
set_max_delay -ignore_clock_latency 13.333 -from [get_clocks clk_core] -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]
set_max_delay -ignore_clock_latency 13.333 -from [get_clocks clk_host] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]

# CONFIGURATION TO HOST
# No functional path joins clk_cfg and clk_host. The one scan chain that crosses domains passes from a clk_cfg
# flop to a clk_host flop through a lockup latch, and that step is bounded to a clk_host period, because the
# timer checks the scan data pin whatever the scan enable holds.
set_max_delay -ignore_clock_latency 20.000 -from [get_clocks clk_cfg] -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_host]
