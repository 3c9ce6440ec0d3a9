Seventeenth pass
================

The first layout of the RTL of 2c0683f, whose reset synchronizer, AXI
handshake gating, busy at LAGS = 32 and FIFO reopening after a core reset
were mended for the port faults. ``make signoff SIGNOFF_ARGS=--record`` from
a clean clone of 3c67cb7 started at 22:21 UTC at 8 threads and was stopped
in global placement two minutes later; it was started again at 14 threads
(``THREADS=14``), and synthesis, floorplan and grid kept their results, since
the thread count is not among any stage's inputs. During the first detailed
route the clone was brought to f52b185, whose only change is the ECO stage's
buffers at the SRAM address and mask pins, so the ECO stage ran on it. That
run's sign-off failed on two removal checks alone (below). The clone was then
brought to 65325ba, which adds the hold stage between the ECO stage and fill,
and ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` ran again: the stages
up to the ECO stage kept their results, and the hold stage, fill, the views,
sign-off and our scripts ran.

The Makefile takes every stage's input hash when it starts, so the ECO
stage's hash still held 3c67cb7's eco.tcl although the stage had run
f52b185's. The second run would have run the ECO stage again on unchanged
inputs; it was stopped in that stage's first extraction, the ECO stage's two
databases were touched, and the run was started again, so that only the
hold stage and what follows it ran.

Placement and global route
--------------------------

Placement: clk_core +1.084 ns before the tree, peak 100 um bin 0.73, no bin
over 80%. Global route ended with no overflow, its antenna passes found
1,036, 917, 47, 38, 3 and 2 nets over the ratio, and setup was +1.18 ns and
hold +0.03 ns on its estimate. The 58 congested cells that global route
reported during its iterations include the mouth of the channel under
ct_mem[1] (1,842 to 1,856 um, 448 to 518 um), as in the sixteenth pass. 16
of ct_mem[0]'s 32 write data pins are driven from east of x = 600 um: the
write data flops feed both corner-turn macros, one on each edge.

Detailed route and ECO
----------------------

.. list-table::
   :header-rows: 1

   * - router
     - sixteenth pass (36e88f7)
     - seventeenth pass (f52b185, 65325ba)
   * - first detailed route
     - 86
     - 20 (18 met4 spacing at the turned macros' read data pins, the two
       din0[24] shorts)
   * - antenna round
     - 169
     - 66 (146 cells added or moved, 106 nets)
   * - ECO round 1 / round 2
     - 237 / 5
     - 12 / 2
   * - hold stage, shift / functional
     - not in the flow
     - 2 / 2 (2 and 1 hold buffers)
   * - jogs moved by the final stage
     - 2
     - 2
   * - left in the layout
     - 3 met1 shorts to the cell rails
     - none (sign-off's routing check, LVS and the kit's deck)
   * - detailed route, ECO stage (wall time)
     - 72 min, 74 min at 12 threads
     - 62 min, 46 min at 14 threads; hold stage 8 min

The ECO stage's extraction of the routed database showed 165 slew misses
and setup +1.129 ns, hold +0.040 ns. Round 1 sized 15 drivers, added 20
buffers on slew misses and 12 balance pads, and gave 45 of the 47 SRAM
address and mask pins over 0.45 ns a buffer of their own; its antenna round
added 26 diodes on 9 nets. Round 2 added one slew buffer, three pads and
three pin buffers. Its extraction: setup +1.134 ns, hold +0.004 ns, no slew
or capacitance miss.

A trial of the pin buffers ran first on the sixteenth pass's database, as
its second ECO round (3 threads). It buffered 38 pins and the router ended
at the same violations as that pass's own second round. One buffer went
beyond ct_mem[0], 426 um from addr0[0] on the macro's west face, and that
pin's slew rose from 0.601 to 1.148 ns, so a buffer farther than 100 um
from its pin is no longer placed; 28 of the 30 pins over 0.5 ns came under
it.

First sign-off (f52b185)
------------------------

.. code-block:: text

   FAIL  slack        46 of 48 items passed
           fail removal/func/tt_025C_1v80: -0.001481 ns (at least 0), u_out.u_fifo.host_up$_DFF_PN0_/Q
             to u_out.u_fifo.write_pointer[0]$_DFFE_PN0P_/RESET_B; 2 of 582 endpoints miss
           fail removal/shift/ff_n40C_1v95: -0.002935 ns (at least 0), rst_core_n to
             u_rst_core.async_second$_DFF_PN0_/RESET_B; 3 of 594 endpoints miss
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row limpet:routing: remove the row
   FAIL  lvs          11 of 12 items passed
           fail pending/*: nothing fails under the pending row limpet:lvs: remove the row
   PASS  drc          3 of 3 items passed
   figures: synth_cells=62446 die_area_um2=3.9225e+06 cell_area_um2=6.899e+05 power_mw=182.76
     setup_slack_ns=1.1344 hold_slack_ns=-0.002935
   SIGNOFF FAIL limpet (not signed off): 24 passed; failed: routing, lvs, slack; open: goals

The layout was clean: routing and LVS failed only because the pending list
still named the sixteenth pass's shorts. The two removal misses lie on
checks that the flow does not time: the typical corner, and shift mode after
routing. The capture side of the functional one sits behind a balance pad
that the ECO stage's first round put in front of an early clk_out leaf. The
hold stage (65325ba) repairs both modes on the routed database with
hold_margin_route (0.05 ns).

Hold stage and sign-off (e82d9d1)
---------------------------------

The hold stage's shift session found hold -0.018 ns on the ECO stage's last
extraction (the three u_rst_core flops' removal from rst_core_n), added two
hold buffers and ended at +0.053 ns on its estimate; its functional session
found +0.0044 ns (the FIFO's write pointer), added one and ended at
+0.081 ns. Each route ended at the two din0[24] jogs.

The first start of the second run read the pending list of 65325ba, whose
routing and LVS rows named the sixteenth pass's shorts. It was stopped in
sign-off, the list was brought up to date at e82d9d1 with no change to the
flow, and ``make signoff`` ran sign-off and our scripts again on the same
build.

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  electrical   19 of 19 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  crossings    10 of 10 items passed
   OPEN  goals        1 of 2 items passed
           fail die_area_um2: 3.9225e+06 (at most 3.19e+06) [open: ...]
   figures: synth_cells=62446 die_area_um2=3.9225e+06 cell_area_um2=6.8993e+05
     wire_length_um=3.5152e+06 power_mw=182.76 setup_slack_ns=1.1344 hold_slack_ns=0.052993
   SIGNOFF OPEN limpet (not signed off): 27 passed; open: goals; not applicable: lock, frozen,
     rebuilt, levels, faults, record

Every check on the layout passes, and only the outline goal is open, as
listed. Worst removal is now +0.099 ns at ff in functional mode and
+0.103 ns in shift; worst hold +0.053 ns (shift, ff) and +0.081 ns
(functional, ff); clock slew 106.6 ps; IR drop 0.57% (10.2 mV); the kit's
deck passed with its 236 rules.

Own scripts
-----------

.. code-block:: text

   func clk_core ss insertion max                    3.506   limit <= 3.5    FAIL
   func clk_core ss skew                             0.455   limit <= 0.6    PASS
   func clk_cfg ss skew                              0.208   limit <= 0.5    PASS
   func clk_host ss skew                             0.096   limit <= 0.5    PASS
   func gate output spread ss                        0.181   limit <= 0.3    PASS
   func clk_core gated share                         0.976   limit >= 0.90   PASS
   10 passed, 1 failed
   shift scan_clk ss skew                            0.522   limit <= 0.5    FAIL
   1 passed, 1 failed
   mode func: 204 pins, worst 0.447 ns at ct_mem[0].u_ct_mem.u_macro/addr1[7], 0 over 0.500 ns
   mode shift: 204 pins, worst 0.447 ns at ct_mem[0].u_ct_mem.u_macro/addr1[7], 0 over 0.500 ns
   starting utilization 28.0% (target 48%)

- scan shift: 8 of 8 chains of 992 flops; four-state reset: 2,640 passed;
  gating: 17 of 17 on the RTL and on the final netlist
- SRAM address and mask pin slew: 0.447 ns worst in both modes, none over
  0.5 ns (sixteenth pass: 0.731 ns, 30 over). With SLEW_LIMIT=0.3 on the
  same database and extraction the check failed (28 pins over), as it
  should
- clk_core insertion misses by 6 ps at avg_mem[2]'s clk1. That leaf was
  early (3.049 ns) on the ECO stage's first extraction, so its second round
  put a balance pad of 0.318 ns in front of it; routed, the pad and its
  wires added 0.457 ns, and no later round measures the pads again. The
  next latest sink is ct_mem[1]'s clk0 at 3.497 ns, behind no pad
- scan_clk skew in shift: latest avg_mem[2]'s clk1 (4.399 ns) and
  ct_mem[1]'s clk0 (4.391 ns), earliest the FIFO's host-side flops
  (3.876 ns). Without the pad the skew would still be about 0.515 ns, so a
  fix must also bring the clk_host tree's scan path later or ct_mem[1]'s
  chain earlier. Both misses are listed (clk_core_insertion, scan_clk_skew)
- utilization: 28.0% against 48%, as listed under the outline goal

The hand-off views were written and their checks passed. ``signoff
--release`` was not run.
