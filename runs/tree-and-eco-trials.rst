Tree-stage and ECO-stage trials on the seventh pass
==================================================

Two trials ran on copies of the seventh pass's build (9b5e6f2,
runs/seventh-pass.rst): the tree stage and global route again from its
scan-stitched placement, and the ECO stage on its routed database. Both
decided changes that the eighth pass carries.

Where clk_core's insertion went
-------------------------------

The seventh pass's clock report put the latest clk_core sink at
avg_mem[1]'s clock pin, 3.688 ns at ss, and the Doppler tree at 3.674 ns.
The routed database, timed with the view SPEF, gives along the first path::

    u_mux_core.u_mux/A0                        0.667 ns   trunk
    clk_core_memory_1/A                        1.121 ns   root mux
    clk_core_memory_1_out_pad_1_1/A            1.392 ns   hub buffer
    clkbuf_0_clk_core_memory_1_out_6/A         1.634 ns   balance buffer
    clkbuf_1_0_0_clk_core_memory_1_out_4/A     2.554 ns   tree root, 1.028 ns of slew here
    avg_mem[1].u_avg_mem.u_macro/clk0          3.675 ns

The tree root's net carries 0.411 pF of wire. The tree builder had put its
two nodes in the channels between the northern averaging macros, at
575/1,452 and 1,684/1,458 um, and the global route took the net up a
channel and then 1,057 um along the 43 um margin above the macros on met1
(0.89 ohm/um), with 415 um more on met2. The balance had timed this branch
at 2.105 ns after the root mux on its own global route; extraction gave
2.554 ns, so the balance padded the branch for a delay that it did not
have.

The Doppler path ran from its gate through three nodes to a leaf at
1,392/1,001 um whose node, clkbuf_2_0__f_clk_dop, stood at 851/849 um:
the leaf halving had moved the leaf to the middle of its half and left it
on its old node, 690 um away, while other nodes of the same depth stood
within 130 um.

Tree-stage trial
----------------

The tree stage and global route ran again at 8 threads on the seventh
pass's scan-stitched placement with two changes:

- leaves move to the nearest node of the same depth among those reached
  from their branch's root, when it is nearer by more than 50 um; a gate's
  nodes include those of its macro buffer, which carry the same gated
  clock;
- any tree node within 90 um of a macro moves out to the side of that zone
  that faces the middle of the core.

27 leaves moved and 41 nodes left the macro zones. The balance's timing on
global routes, in ns after each clock's root mux:

.. list-table::
   :header-rows: 1

   * - branch
     - latest sink, seventh pass
     - latest sink, trial
   * - clk_core, ungated SRAM clocks
     - 2.105
     - 1.915
   * - clk_avg
     - 2.131
     - 1.948
   * - clk_corr
     - 2.162
     - 2.106
   * - clk_cal
     - 2.227
     - 2.208
   * - clk_dop
     - 2.448
     - 2.175
   * - clk_out
     - 1.972
     - 1.783

The latest clk_core sink, to which the balance pads every branch, came
0.24 ns sooner. On placement estimates after the tree stage the largest
clk_core latency fell from 3.39 to 3.19 ns, and setup stayed met (+0.64
ns against +0.71). The ungated SRAM tree's nodes now stand below and above
the macro rows, at about 575/1,167, 1,680/1,167, 576/530 and 1,684/528 um,
and the long guides of its root nets are on met3 and met4. Two of its node
nets still carry met1 guides of 435 and 559 um, to the clock pins at the
macros' outer corners.

A variant that kept each leaf among its own branch's nodes only, leaving
out the gate's macro buffer, moved 15 leaves and left the Doppler tree's
latest sink at 2.416 ns, on a leaf at the east edge 702 um from its node.
It was not taken.

ECO trial
---------

The seventh pass's routed database (28 router violations after its
antenna round, 1 antenna net) was extracted with the kit's rules and ran
through the ECO stage at 4 threads. Extracted before the change: setup
+0.944 ns at ss, hold -0.020 ns at ff on four data pins of avg_mem[2], 178
slew pins over the limit on 35 nets, no capacitance miss. On the worst
nets the routed wire was four to six times the pins' half perimeter, for
example net16923, 1,790 um for 328 um, 1,630 um of it on met1 and met2. A
buf_16 in place of its buf_4 brings its load from 1.62 to 0.88 ns only,
since the wire's own resistance dominates.

First run, sizing only: 13 drivers took a stronger cell of the same
function in free sites beside them, 15 hold buffers went in with every
other cell locked, and 30 nets were routed again. The router ended its
first route at 6 violations and its antenna round at 16, and no net broke
the antenna ratio. Extracted again::

    worst setup slack 0.944 ns, tns 0.000 ns
    worst hold slack 0.052 ns, tns 0.000 ns
    105 slew and 0 capacitance misses

The stage took 20 minutes.

Second run, with a buffer halfway where sizing cannot serve (the stage of
28e9fef): 13 drivers sized, 20 buffers in the free site nearest to the
middle of their nets, 15 hold buffers, 70 nets touched and 61 wires taken
off. The router's count by iteration, first route and then the antenna
round, which found 1 net::

    1,310  308  273  148  97  62  62  10  7  7  6  6  6  6
    112  40  36  31  18  18  12  12  12  12  12  12  12  19  19  16  16

No net broke the antenna ratio after the round. Extracted again::

    worst setup slack 0.944 ns, tns 0.000 ns
    worst hold slack 0.052 ns, tns 0.000 ns
    11 slew and 0 capacitance misses

The 11 pins lie on five nets: the two tree roots that the tree-stage trial
moves (clknet_0_clk_core_memory_1_out_6, 1.03 ns, and clknet_0_clk_avg,
0.77 ns), the near and far halves of net21326 (1.42 ns on the 93 um feed
from its buf_4, 0.82 ns behind the new buffer) and the feed of net21794
(0.80 ns). The stage took 33 minutes at 4 threads beside two other runs.
Not done in the trial: sign-off's own extraction and checks on this
database.

Third run, a second round on the second run's database and its extraction
(the stage of the commit after 28e9fef): 1 driver sized and 2 buffers
added, 4 nets touched; the router ended at 4 violations and no net broke
the antenna ratio. Extracted again::

    worst setup slack 0.943 ns, tns 0.000 ns
    worst hold slack 0.052 ns, tns 0.000 ns
    4 slew and 0 capacitance misses

The 4 pins are the loads of the two tree roots above. The round took 19
minutes at 4 threads beside two other runs.
