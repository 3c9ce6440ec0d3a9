Nineteenth pass
===============

The layout of HEAD's RTL (that of 2c0683f) with an SRAM input gate area
of 0.06 um2 in the run-time LEF. ``make signoff THREADS=14
SIGNOFF_ARGS=--record`` ran from a clean clone of e0bcaf4, started at
05:22 UTC. It was stopped in the ECO stage's first round, the clone was
moved to 530c27b (the ECO stage's antenna pin buffers) and ``make signoff``
ran again from the ECO stage, whose inputs alone had changed; every stage
up to detailed route ran once, at e0bcaf4.

Antenna faults in the eighteenth pass's GDS
-------------------------------------------

Nine nets of the eighteenth pass's GDS broke the technology LEF's
side-area ratio on met3 or met4 (up to 6,029 against 4,191), counted on
the drawn metal and gates, inside the SRAM macros and cells too, with a
driver or diode counted from the metal that joins it. check_antennas had
passed them. Two causes were found:

- The SRAM inputs carried the gate area that the macros' own netlists put
  behind them (0.6 um2 at a data, address or select pin, 0.222 um2 at a
  clock pin). The macros' inner wiring, which the GDS joins to each pin,
  is not in their abstract. flow/kit.sh now writes 0.06 um2 on every SRAM
  input that has no gate area, so that the repair leaves room for that
  wiring.
- The kit's diode cell states a gate area of 0.4347 um2 on its DIODE pin,
  beside its diffusion area of the same size. check_antennas counts that
  pin as a gate, so every diode lowers the net's ratio besides raising
  its limit. A diode has no gate in the GDS. This was found on this
  pass's final layout, below, and is mended in the twentieth pass.

The named nets end on flops, a nand2_1 and two ECO buffers in front of
SRAM address pins. In this pass's final database net15921 (driven by a
buf_6, one diode) reads a met4 side-area ratio of 987 against 3,308 with
the diode counted as a gate: the limit is the one in the fault list,
which is the buf_6's and one diode's diffusion.

Placement and global route
--------------------------

Synthesis (62,446 cells) and placement ran as in the eighteenth pass. Global
route's antenna repair found 1,101 violations in its first pass (144
jumpers on 131 nets, 3,741 diodes), 66 in its second (20 jumpers, 99
diodes) and 5 in its third (1 jumper, 14 diodes), and left one net over
the ratio. Slack on the global route's estimate: setup +0.81 ns, hold
+0.07 ns.

Detailed route
--------------

The first route ended after iteration 15 at 15 violations (37,708 after
iteration 0). check_antennas then found 112 nets over the ratio, with
73 of the 117 pins over it at SRAM inputs (60 on met4), and the antenna
round added 931 diodes on 165 nets. Its route restarted from 5,868 violations, stood at 329 over
iterations 7 and 8 and ended at 51 (46 metal spacing and 5 shorts; 50 on met4, between y = 600
and 1,100 um at x = 0 to 500, 1,800 to 1,900 and 2,200 to 2,300 um, beside
the corner-turn macros), with two nets still over the ratio, each at an
SRAM input:

- ct_mem[0]'s addr1[8], 22 diodes on the net: met4 side-area ratio 15,081
  against 4,026
- avg_mem[3]'s addr0[2]: 6,647 against 400, with no diffusion joined on
  met4

Diodes cannot mend the first: its limit would need more diffusion than the
table of the technology LEF goes to (22.5 um2 for 11,600).

ECO stage of 530c27b
--------------------

Each round now reads check_antennas on the routed wires it starts from,
and gives each SRAM input over the ratio a buffer (buf_4) of its own at
the free place nearest to the pin, as it does for a slow pin; a pin that
has just got a slew buffer is left to the antenna round.

Round 1 found setup +0.368 ns, hold +0.039 ns and 177 slew misses on the
routed extraction. It sized 23 drivers and added 24 slew buffers, 48
buffers at SRAM pins over 0.45 ns (ct_mem[0]'s addr1[8] among them) and
one at avg_mem[3]'s addr0[2] for the antenna, and 15 clock pads (14 in
front of clk_core leaves, one in front of the clk_host tree's root feed
net). Its route ended at 3 violations and its antenna check at 6 nets (4
at SRAM inputs); the antenna round (50 cells on 11 nets) ended at 2
violations and no net over the ratio. Round 2 found setup +1.081 ns, hold
+0.004 ns, one slew miss and no SRAM input over the ratio; it added four
pin buffers and ended at the 2 din0[24] violations. The hold stage added
three hold buffers in shift and one in functional mode; every route ended
at the two din0[24] jogs, which the final stage moved, and no check_antennas
found a net over the ratio.

Sign-off
--------

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  slack        48 of 48 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   OPEN  goals        1 of 2 items passed
   figures: synth_cells=62446 die_area_um2=3.9225e+06 cell_area_um2=6.9392e+05
     wire_length_um=3.5199e+06 power_mw=182.77 setup_slack_ns=1.0814 hold_slack_ns=0.066523
   SIGNOFF OPEN limpet (not signed off): 27 passed; open: goals; not applicable: lock, frozen,
     rebuilt, levels, faults, record

Worst setup +1.081 ns (functional, ss); worst hold +0.067 ns (shift, ff)
and +0.078 ns (functional, ff); worst removal +0.090 ns (functional, ff);
clock slew 106.3 ps; IR drop 0.57% (10.2 mV); the kit's deck and LVS
passed.

Own scripts
-----------

.. code-block:: text

   func clk_core ss insertion                   8100 sinks, min 3.051 mean 3.172 max 3.485
   func clk_core ss skew                             0.434   limit <= 0.6    PASS
   func clk_cfg ss skew                              0.211   limit <= 0.5    PASS
   func clk_host ss skew                             0.096   limit <= 0.5    PASS
   func gate output spread ss                        0.189   limit <= 0.3    PASS
   func clk_core gated share                         0.976   limit >= 0.90   PASS
   11 passed, 0 failed
   shift scan_clk ss insertion                  9014 sinks, min 3.911 mean 4.033 max 4.345
   scan shift: 8 passed, 0 failed; four-state reset: 2640 passed, 0 failed
   gating: 17 passed, 0 failed (RTL and final netlist)
   mode func: 204 pins, worst 0.501 ns at ct_mem[0].u_ct_mem.u_macro/addr0[0], 1 over 0.500 ns
   FAIL: macro address or mask slew over 0.5 ns
   starting utilization 28.0% (target 48%)
   FAIL: starting utilization is not the specification's

The SRAM pin slew check failed: ct_mem[0]'s addr0[0] came at 0.501 ns in
both modes. Both ECO rounds left it unbuffered, since the nearest free
place lay 116 um from the pin, beyond the stage's reach of 100 um; the
diodes took the nearer sites. From e7d9e86 the reach is 120 um.

The diode cell's gate area
--------------------------

check_antennas was run again on this pass's final DEF in a scratch
session that read the technology LEF, a copy of the cell LEF without the
diode's ANTENNAGATEAREA line, and the run-time SRAM LEFs: 85 nets broke the
ratio (73 at SRAM inputs, 66 of them on met4; 12 at cell inputs, 7 on
met3 and 5 on met4). The same session with the kit's cell LEF found none.
Five of the nine nets in the fault list are among the 85 (net15921,
net26510, net15736, net26507, net16217). The diodes that the repair added
had passed these nets by their false gate area.

This pass is therefore not the layout of HEAD: from 16574b3 the flow
reads that copy of the cell LEF (flow/kit.sh), and the twentieth pass is
its layout.

Not run: the GDS-level measurement with the macros' inner wiring. The
project has no check of its own for it; check_antennas sees an SRAM's
inputs only as its run-time LEF states them.
