Eighteenth pass
===============

The layout of HEAD's RTL (that of 2c0683f) with the ECO stage of eb2cc72.
``make signoff THREADS=14 SIGNOFF_ARGS=--record`` ran from a clean clone of
eb2cc72, started at 04:51 UTC, and ran every stage once, with no stop and
no change to the clone.

Causes of the seventeenth pass's clock misses
---------------------------------------------

The seventeenth pass (runs/seventeenth-pass.rst) missed clk_core insertion
(3.506 ns against 3.5 ns) and scan_clk skew in shift (0.522 ns against
0.5 ns). Both were read again on that pass's final database and the views'
SPEF:

- avg_mem[2]'s clk1: the ECO stage's second round put a pad (clkbuf_8) in
  front of that pin's leaf inverter on the median pad step of 0.318 ns. The
  leaf is fed by a clkinv_16 that drives four macro clock leaves over long
  wires, so the pad's input sees a slow edge: the pad took 0.504 ns (2.923
  to 3.427 ns) on a 3 um net, and the pin came 0.457 ns later than before.
  No round after the second extracted the layout again.
- The 40 earliest sinks in shift were all on the clk_host tree (3.876 to
  3.894 ns); clk_core's earliest came at about 3.94 ns (3.050 ns in
  functional mode). The latest were
  avg_mem[2]'s padded clk1 (4.399 ns) and ct_mem[1]'s clk0 (4.390 ns), the
  next 4.295 ns.
- ct_mem[1]'s clk0 is the end of a chain of four clkinv_16 from the Doppler
  gate's memory buffer. Its last long stage (chain_3 at 1,750.8 505.9 um to
  chain_4 at 2,215.4 503.2 um) runs along the channel under ct_mem[1]'s pin
  face, which global route reports congested at its mouth. The route goes
  down met4 to y = 34 um, along met3 at the die's south edge and back up:
  1,475 um of wire for 465 um. The same stage of ct_mem[0]'s mirrored chain
  has 492 um. Counted from the root mux's output, the pin comes at 2.374 ns
  routed against 2.164 ns on the tree stage's global-route estimate.
- The tree stage pads the clk_host branch towards the latest clk_core sink
  on the global route's estimate, counted from each clock's mux output (5
  buffers for +1.176 ns of the +1.270 ns wanted, 5_cts/balance.rpt). The
  latest clk_core sink then came 0.21 ns later, and in shift the clk_core
  mux's output comes 0.084 ns after the clk_host mux's (2.016 and
  1.932 ns), since it drives seven branches; counted from each mux's
  output, the tree stage does not see that difference. The ECO stage
  padded clk_core leaves alone. Arrival from the mux's output is the same
  in both modes (2.374 ns for ct_mem[1]'s clk0 in each).

ECO stage of eb2cc72
--------------------

- A shift-mode session (flow/shift_arrivals.tcl) writes scan_clk's arrival
  at every flop and macro clock pin on the routed extraction.
- The first round pads the clk_core leaves whose earliest sink comes more
  than 0.40 ns before 3.45 ns, as before, and now also every leaf on the
  same feed net, each only if its latest sink stays before 3.45 ns.
- It pads the clk_cfg and clk_host trees whole: where a tree's earliest
  shift sink comes more than 0.42 ns before scan_clk's latest sink, one pad
  goes in front of every load of its root buffer's feed net, if its latest
  sink then stays 0.10 ns before scan_clk's latest.
- The second round adds no pads. It still sizes or takes out a pad behind
  which a clk_core sink comes at 3.45 ns or later.

Trials on the seventeenth pass's routed database
------------------------------------------------

Both ran the ECO stage at 14 threads on a copy of the seventeenth pass's
build from its routed database (5_2_droute.odb), whose stages up to detailed
route this pass repeats (below).

67448d5 padded every early leaf of the three clocks on its own, on the shift
arrivals (46 pads: 39 clk_core leaves, 7 clk_host leaves). The second
round's extraction found avg_mem[3]'s clk1 at 3.515 ns and avg_mem[2]'s at
3.503 ns, each behind a first-round pad in front of its macro clock leaf;
sizing the pads to clkbuf_16 left them at 3.507 and 3.498 ns. The earliest
clk_core sink had moved from 3.009 to 2.931 ns: three of the four leaves on
clkbuf_leaf_2_clk_cal's feed net had got pads, whose inputs load the net
less than a clkinv_16, and the fourth came from about 3.08 to 2.93 ns. The
trial was stopped in its second round.

eb2cc72 gave the figures of this pass, as below: the same rounds and
reports, and a final DEF equal byte for byte to this pass's.

Placement and global route
--------------------------

Synthesis (62,446 cells), placement, the tree balance and global route gave
the same results as in the seventeenth pass: the netlists and placed DEFs
are equal byte for byte, and so are the tree stage's balance report and
the global-route stage's slack reports.

Detailed route, ECO and hold
----------------------------

The detailed route ended as in the seventeenth pass, at 20 violations
after the first route and 66 after the antenna round, through the same
counts at every iteration.

The ECO stage's extraction of the routed database showed 165 slew misses,
setup +1.129 ns and hold +0.040 ns; in shift, scan_clk's latest sink was
ct_mem[1]'s clk0 at 4.425 ns and the clk_host tree ran from 3.914 to
4.015 ns, the clk_cfg tree from 4.012 to 4.220 ns. Round 1:

- sized 15 drivers and added 20 buffers on slew misses, and gave each of
  the 45 SRAM address and mask pins over 0.45 ns a buffer of its own
- put 13 pads in front of clk_core leaves, 12 whose earliest sink came
  before 3.05 ns (3.009 to 3.049 ns) and clkbuf_leaf_42_clk_corr_half1
  (3.053 to 3.070 ns) on the feed net of one of them, and one pad
  (0.268 ns on its driver's delay) in front of the three loads of the
  clk_host tree's root feed net
- routed to 2 violations, and its antenna round (24 cells on 8 nets) ended
  at 8

Its extraction: setup +1.124 ns, hold +0.004 ns, one slew miss; the latest
clk_core sink ct_mem[1]'s clk0 at 3.498 ns, no other at 3.45 ns or later,
the earliest at 3.049 ns. Round 2 added one slew buffer and three pin
buffers and no pad, and ended at the 2 din0[24] violations. Its
extraction: setup +1.124 ns, hold +0.004 ns, no slew or capacitance miss.

The hold stage's shift session found hold -0.019 ns, added three hold
buffers and ended at +0.058 ns on its estimate; the functional session
found +0.004 ns, added one and ended at +0.081 ns. Each route ended at the
two din0[24] jogs, which the final stage moved (0.37 um each); the layout
was then clean.

Sign-off
--------

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  electrical   19 of 19 items passed
   PASS  antenna      1 of 1 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  crossings    10 of 10 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   OPEN  goals        1 of 2 items passed
           fail die_area_um2: 3.9225e+06 (at most 3.19e+06) [open: ...]
   figures: synth_cells=62446 die_area_um2=3.9225e+06 cell_area_um2=6.8992e+05
     wire_length_um=3.5152e+06 power_mw=182.74 setup_slack_ns=1.1238 hold_slack_ns=0.073115
   SIGNOFF OPEN limpet (not signed off): 27 passed; open: goals; not applicable: lock, frozen,
     rebuilt, levels, faults, record

Every check on the layout passes, and only the outline goal is open, as
listed. Worst setup is +1.124 ns (functional, ss); worst hold +0.073 ns
(shift, ff) and +0.081 ns (functional, ff); worst removal +0.100 ns
(functional, ff) and +0.359 ns in shift; clock slew 106.6 ps; IR drop
0.57% (10.2 mV); power 182.74 mW at tt on the workload; the kit's deck
passed with its 236 rules. The mutants check passes with the schedule
bench as a second bench (28 of 30 and 19 of 20); the block's own bench
alone catches 25 of 30 and 18 of 20, short of the release bar of 26.

Own scripts
-----------

.. code-block:: text

   func clk_core ss insertion                   8100 sinks, min 3.046 mean 3.167 max 3.498
   func clk_core ss insertion max                    3.498   limit <= 3.5    PASS
   func clk_core ss skew                             0.452   limit <= 0.6    PASS
   func clk_cfg ss skew                              0.209   limit <= 0.5    PASS
   func clk_host ss insertion                   87 sinks, min 3.627 mean 3.660 max 3.722
   func clk_host ss skew                             0.095   limit <= 0.5    PASS
   func gate output spread ss                        0.181   limit <= 0.3    PASS
   func clk_core gated share                         0.976   limit >= 0.90   PASS
   11 passed, 0 failed
   shift scan_clk ss insertion                  9014 sinks, min 3.939 mean 4.061 max 4.391
   shift scan_clk ss skew                            0.452   limit <= 0.5    PASS
   2 passed, 0 failed
   mode func: 204 pins, worst 0.449 ns at ct_mem[0].u_ct_mem.u_macro/addr1[7], 0 over 0.500 ns
   mode shift: 204 pins, worst 0.449 ns at ct_mem[0].u_ct_mem.u_macro/addr1[7], 0 over 0.500 ns
   starting utilization 28.0% (target 48%)
   FAIL: starting utilization is not the specification's

- clock report: every figure passes in both modes. clk_core insertion is
  3.498 ns at ct_mem[1]'s clk0, 2 ps under the limit, at the end of the
  detoured chain stage (above); no other sink comes after 3.41 ns. The
  latest sink in shift is the same pin (4.391 ns), the earliest a clk_core
  sink at 3.939 ns; the clk_host tree now runs from 3.627 to 3.722 ns in
  functional mode, 0.218 ns later than in the seventeenth pass
- scan shift: 8 of 8 chains of 992 flops; four-state reset: 2,640 passed;
  gating: 17 of 17 on the RTL and on the final netlist
- SRAM address and mask pin slew: 0.449 ns worst in both modes, none over
  0.5 ns
- utilization: 28.0% against 48%, as listed under the outline goal; this
  is the one failing step of ``make signoff``

Weaknesses seen and left as they are:

- clk_core insertion holds by 2 ps. The chain stage to ct_mem[1]'s clk0
  takes the way round the congested channel, and neither the tree stage
  nor the ECO stage changes that route.
- The second ECO round keeps a pad that it has sized once the sink behind
  it gains 3 ps, even if that sink is still at 3.45 ns or later (the trial
  of 67448d5 left avg_mem[3]'s clk1 at 3.507 ns so). No pad was late in
  this pass.
- A pad in front of a leaf fed by a long wire takes well over the median
  step. The first round does not look at a leaf's input slew; the second
  round is the only guard.

Stage times at 14 threads: synthesis to global route 17 minutes, detailed
route 61, the ECO stage 43, the hold stage 5, fill, GDS and views 3,
sign-off 18 and our scripts 11. The hand-off views were written and their
checks passed. ``signoff --release`` was not run.
