include = ["signoff/limpet.limits.toml", "signoff/limpet.power.toml"]
design = "design.json"
patience = 4

related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["sim/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["sim/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views limit these pins to 0.04 ns of slew, which no cell meets. The SDC holds them to the design limit of 0.75 ns in both modes. The ECO stage buffers any of them over 0.45 ns on the routed extraction, toward the 0.5 ns of the integration notes, and tests/macro_slew measures them on sign-off's extraction (0.447 ns worst in the seventeenth pass)"

# scan_in reaches only the scan data pin of each chain's first flop, which is timed in func mode too
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 5.333]

[[inserted]]
hold = { scan_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_host_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through each domain's own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n", "rst_host_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester drives the resets on scan_clk"

[[crossing]]
scheme = "reset"
from = ["u_rst_core.async_second", "u_rst_host.async_second"]
reason = "each side's synchronized reset clears a bridge synchronizer in the other domain, whose data input is tied high"

[[crossing]]
scheme = "synchroniser"
from = ["u_out.u_fifo.u_write_sync.data_in", "u_out.fifo_open"]
reason = "Gray write pointer and the core side's open flag, into clk_host. The ready flag rises with the open flag, so synthesis keeps one flop for both, named after the net it drives"

[[crossing]]
scheme = "synchroniser"
from = ["u_out.u_fifo.read_gray", "u_out.u_fifo.host_closed"]
reason = "Gray read pointer and the host side's closed flag, into the ungated clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_out.u_fifo.memory"]
reason = "FIFO words, read on clk_host only at entries that the synchronized write pointer shows as written"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching puts where the one crossing chain passes from clk_core to clk_cfg and from clk_cfg to clk_host"

[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so the low bit of each response is always 0"

# The schedule bench wraps the block's bench and holds each regional clock and macro select to the specification's
# schedule, through probes bound to the kit's clock gate cell and to the two SRAM modules. The design check refuses a
# bind in design.json's bench, and gatesim has no cell instances to bind to, so it stays a second bench here. It runs
# every test whose stimulus follows the dwell schedule, and its check of the calibration's link tag is built only by
# tests/schedule.
[[extra_bench]]
top = "limpet_schedule_tb"
files = ["tests/schedule/limpet_schedule_tb.sv", "tb/limpet_tb.sv"]
plusargs = ["+test=workload", "+test=stall", "+test=axi", "+test=stop", "+test=drain", "+test=reset_host", "+test=cells",
            "+test=partial", "+test=damaged"]
timescale = "1ns/1ps"
