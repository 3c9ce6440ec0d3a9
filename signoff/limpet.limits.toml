kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 26.667
uncertainty_ns = [0.05, 0.80]

[[timing.clock]]
name = ["clk_host"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

[[timing.port]]
name = ["clk_core", "clk_cfg", "clk_host", "scan_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["sw_*"]
modes = ["func"]
output_ns = [0.0, 6.7]
load_ff = 20

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 10.7]
output_ns = [0.0, 10.7]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[goal]]
figure = "bench_link_cycles"
max = 1088

[[goal]]
figure = "die_area_um2"
max = 3190000
