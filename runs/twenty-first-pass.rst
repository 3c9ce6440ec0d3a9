Twenty-first pass
=================

The layout of HEAD's RTL (that of 2c0683f) with pin bands in the edge
strips and antenna buffers at the SRAM inputs from the global-route stage
on. ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` ran from a clean
clone, first of 4c91882 at 11:30 UTC. The clone was moved on twice, and
``make signoff`` run again each time from the first stage whose inputs had
changed:

- 4c91882: the placement stage stopped at its legalizer's check.
- c3fc0b2, from the floorplan stage: placed and routed globally; the run
  was stopped in detailed route.
- 78c37cc, from the global-route stage: detailed route, and the ECO
  stage's first round up to its antenna repair, which crashed.
- 11e8e25, from the ECO stage: the same crash.
- 34d9d8b, from the ECO stage: the run below. The clone kept 78c37cc's
  flow/groute.tcl, whose comment HEAD corrects, so that the global-route
  stage did not run again; every other flow file is 34d9d8b's. Since
  then only a comment in flow/settings.tcl and the documents have
  changed.

Synthesis ran once, at 4c91882 (62,456 cells, as in the twentieth pass).

Pin bands
---------

An edge strip is the wiring strip between a macro face and the core edge,
kept without rows so that no cell stands behind a macro. Each strip now
keeps a band of rows along the macro's face: two rows (5.44 um) in front
of a top or bottom face and 15 um beside a turned macro's outer face. A
hard placement blockage covers each band until the global-route stage, so
that placement and the timing repairs leave it empty; the stage removes it
before its antenna repair.

At 4c91882 the blockage covered the band whole, and the placement stage
stopped: the legalizer's check found 814 taps off the rows (DPL-0004),
since a tap under a blockage does not count as standing on a row. At
c3fc0b2 the band's blockages stand between its taps, one row each (1,328
blockages in ten bands), and placement passed. Setup at placement was
+1.61 ns (twentieth pass +1.08 ns), hold before the tree -0.36 ns.

First global route (c3fc0b2)
----------------------------

Global route ended without overflow. Its antenna repair (three passes,
3,642, 895 and 610 diodes, 168 jumpers) left 32 nets over the ratio
(twentieth pass 36), 31 of them at SRAM inputs, at side-area ratios of
8,031 to 21,287 on met3 and met4: 18 on avg_mem[5], 7 on avg_mem[6], 3 on
avg_mem[7], 1 on avg_mem[3] and 2 on ct_mem[1]. 1,199 diodes stood in the
south strips, 278 in the north strips and 152 in the side bands.

The two pin-band rows under avg_mem[5] held 392 diodes and 70 taps, 40%
of their length, with 13 gaps a row wide enough for a buf_8. A scratch
session ran the ECO stage's antenna buffers on that database, with each
pin's own diodes within 20 um taken out first: 8 of avg_mem[5]'s 18 inputs
found no free place within 120 um, and 5 more went 77 to 116 um from
their pins. The diodes, which cannot pass these pins, had taken the
buffers' places. The run was stopped in detailed route.

Global route (78c37cc)
----------------------

The stage now buffers every SRAM input that check_antennas finds over the
ratio on the global route before the diode repair. Before the repair,
check_antennas found 599 nets over the ratio, 81 of them at SRAM inputs,
and all 81 got a buf_8 (26 on avg_mem[5], 14 each on avg_mem[6] and
avg_mem[7], 8 on avg_mem[3], 6 on avg_mem[1], 3 each on avg_mem[4],
ct_mem[0] and ct_mem[1], 2 each on avg_mem[0] and avg_mem[2]). The repair
then added 2,808, 685 and 139 diodes (3,632 in all, against 5,147 at
c3fc0b2) and 183 jumpers, and left one net over the ratio: ct_mem[0]'s
din0[28], at 13,524 on met4 against 7,668. Slack on the global route's
estimate: setup +0.92 ns, hold +0.06 ns.

Detailed route (78c37cc)
------------------------

The first route ended at 2 violations (36,306 after iteration 0). They
are the din0[24] shorts onto the unconnected dout0[9] of both turned
corner-turn macros, met since the eleventh pass, which the final stage's
jog repair removes. check_antennas then found 103 nets over the ratio (109
pins: 74 at SRAM inputs, 60 of them on met4, and 35 at cell inputs; none
on a net that the global-route stage had buffered), and the antenna round
added 984 diodes on 192 nets. Its route restarted from 5,866 violations
and ended at the same 2 shorts (4 markers), and 39 nets were left over the
ratio (40 pins: 36 at SRAM inputs, 12 of them on ct_mem[0], 4 at cell
inputs). The stage took about 50 minutes, against about 110 in the
twentieth pass.

ECO stage: taking out a pin's own diodes
----------------------------------------

At 78c37cc the ECO stage took out the diodes on each breaking pin's own
net within 20 um of the pin before it sought the buffer's place. Its first
round found the 39 nets over the ratio, buffered 33 of the 39 inputs that it takes (6
had just got slew buffers, none was left) and took out 11 diodes at most
pins. The round's route ended at 2 violations, and its antenna repair then
crashed in setDiodeLoc (a stale instance). At 11e8e25 the diodes were
taken out before the incremental global route started instead, and the
repair crashed in the same place. Both runs took the diodes out after the
session's check_antennas; why that leaves a stale instance was not
studied.

A scratch session on the routed database of detailed route sought the
nearest free place for a buf_8 at each of those 39 inputs without taking
any diode out: every one lay within 27 um of its pin (26.2 um at most,
avg_mem[5]'s din0[7]). 34d9d8b takes no diode out.

ECO stage (34d9d8b)
-------------------

The routed extraction gave setup +1.016 ns, hold +0.040 ns and 143 slew
misses. The first round sized 17 drivers and added 83 buffers, among them
11 on slow nets, 38 at the SRAM address and mask pins over 0.45 ns (none
left), and a buf_8 at 33 of the 39 inputs over the antenna ratio, the
other 6 having just got pin buffers for slew (none left). It added 114 clock pads
in front of early leaves and trees. Its route restarted from 2,520
violations and ended at the 2 shorts; check_antennas then found 15 nets
over the ratio, the antenna round added 91 diodes on 37 nets, and its
route ended at the 2 shorts with no net over the ratio. The global
router's incremental congestion report of this round, which the flow asks
for as 5_eco/round_1/congestion.rpt, was written under a garbled name in
the clone's top folder; it lists one routing cell, on eco1_clock_net_74
(capacity 0, usage 1).

The round's extraction gave setup +1.141 ns, hold +0.064 ns and 2 slew
misses. The second round buffered the 4 SRAM pins over 0.45 ns and found
no net over the antenna ratio; its route ended at the 2 shorts, with none
over the ratio.

Hold stage, final stage and views
---------------------------------

The shift-mode session added 4 hold buffers, its route ended at the 2
shorts, and check_antennas found no net over the ratio. The func-mode
session changed nothing (hold +0.084 ns on its extraction). The final
stage's jog repair removed the 2 shorts. The final database has 4,707
diodes and 114 antenna buffers (81 from the global-route stage, 33 from
the ECO stage). A check_antennas session on 6_final.odb, whose masters come
from the run-time LEFs, found no net over the ratio. In it, 3 of the 239
signal ports have a diode on their net (adc_data[60], cfg_araddr[8] and
clk_cfg).

Sign-off
--------

``signoff run`` (started 14:28 UTC, 22 minutes): SIGNOFF OPEN, 27 checks
passed, only the outline goal open (3,922,512 um2 against 3,190,000, listed
in signoff/pending). Antenna: 0 nets break a rule. Routing: 0 violations,
0 opens, 0 shorts. DRC (kit deck): 0. LVS: clean. Setup +1.141 ns
(func, ss), hold +0.050 ns (shift, ff), removal +0.086 ns (shift, ff).
Clock slew 109.2 ps. IR drop 0.56% (10.1 mV). Power 183.0 mW at tt on the
workload. Cell area 695,480 um2 (eighteenth pass 689,918). Mutants 28 of
30 and 19 of 20; coverage 99.5% of lines and 98.6% of branches.

The project's own scripts after it:

- scan shift: 8 of 8 chains
- four-state reset: 2,640 passed, 0 failed
- gating on the RTL and on the final netlist: 17 passed each
- clock report, func: clk_core insertion 3.405 ns at ss (avg_mem[6]'s
  clk1), 1.304 ns at ff; skews clk_core 0.367, clk_cfg 0.228, clk_host
  0.058 ns at ss; gate-output spread 0.201 ns; gated share 97.6%; 11 passed
- clock report, shift: scan_clk skew 0.455 ns at ss; 2 passed
- SRAM pin slew (tests/macro_slew): 0.420 ns worst in both modes, at
  avg_mem[6]'s addr0[5], none of 204 pins over 0.5 ns
- utilization: 28.0% against 48%, FAIL (listed in signoff/pending), so
  ``make signoff`` ends with an error, as in every pass

What is left
------------

- The GDS was not measured with the macros' inner wiring: the project has
  no such check. The 0.06 um2 gate area at each SRAM input stands for that
  wiring in check_antennas.
- Why taking diodes out in an ECO session crashed the antenna repair was
  not studied; the flow no longer does it.
- The antenna buffers add a buf_8 in front of 114 inputs. Setup stayed
  at +1.141 ns; their delay was not read path by path.
