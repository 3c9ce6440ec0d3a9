Clock trunk and trees
=====================

The first tree trial (clock-and-scan-trials.rst) missed every clk_core figure
except the gate spread. flow/cts.tcl was then reworked on the 40% placement
of the current netlist (without scan chains), with 4 threads, and read with
flow/clock_report.tcl on placement parasitics. Every figure rests on the
SRAMs' typical view with a 10% derate and is an estimate.

Causes
------

- The tree builder moves the driver of every listed net towards its sinks.
  The gates were only placed, not locked, so u_gate_out ended about 1 mm
  from the hub. The root mux then drove 0.23 to 0.25 pF at 1.0 to 1.1 ns of
  slew and took 1.06 to 1.10 ns against its 0.8 ns budget, and each gate
  took 0.60 to 0.73 ns against 0.5 ns.
- Automatic clustering made clusters of 10 to 30 flops within 50 um, 244
  leaf buffers under the calibration gate. The H-tree splits until a region
  holds 15 clusters or fewer, so it built five levels, six buffers below the
  gate, at 0.33 to 0.53 ns a clkbuf_16 stage at ss.
- Macros among the flops. The builder gave the corner-turn macros a short
  tree of their own and put an extra buffer in front of the Doppler flops,
  which left the macro clock pins 2.2 ns ahead of the flops. The ungated
  branch had the same problem.
- The last H-tree level drove 14 to 20 leaf buffers, about 0.5 pF at 0.75 ns.
- Nothing balanced the trees against each other. Depths ran from three to
  six, and the clk_cfg and clk_host trees were not padded to clk_core's
  mean, hence 3 ns of scan_clk skew.

Changes
-------

- The hub muxes, the gates and their branch buffers are locked while the
  trees are built. Ungated flops and ungated macro clock pins get a hub
  buffer each (clk_core_free_1, clk_core_memory_1), and the corner-turn
  macros a buffer beside the Doppler gate (clk_dop_memory_1).
- Leaf clusters of 50 flops within 300 um. The calibration tree went from
  244 clusters to 55 and from six buffers below the gate to four.
- Every tree's first buffer goes back below its driver in the hub, and any
  H-tree node with more than six leaf buffers is halved.
- Each branch, then each leaf buffer, gets clkbuf_8 steps of about 0.2 ns
  until its latest sink is within a step of the latest clk_core sink. The
  clk_cfg and clk_host trees are padded the same way (41 branch steps and
  222 leaf steps on the 40% placement, 5_cts/balance.rpt).
- Clock wires are estimated as the mean of met3 and met4.

Results on the 40% placement
----------------------------

.. list-table::
   :header-rows: 1

   * - figure, ss with OCV
     - first trial
     - reworked
     - limit
   * - clk_core insertion min / mean / max (ns)
     - 3.349 / 4.585 / 5.189
     - 3.814 / 3.939 / 4.084
     - 3.5
   * - clk_core skew (ns)
     - 1.840
     - 0.270
     - 0.6
   * - clk_cfg / clk_host skew (ns)
     - 0.314 / 0.113
     - 0.201 / 0.194
     - 0.5
   * - scan_clk skew across all trees, shift (ns)
     - 3.018
     - 0.328
     - 0.5
   * - gate-output spread (ns)
     - 0.091
     - 0.067
     - 0.3
   * - gated share of clk_core flops
     - 97.7%
     - 97.6% (7,888 of 8,079)
     - 90%

At ff the clk_core insertion is 1.454 / 1.529 / 1.672 ns with 0.219 ns of
skew. After the tree, setup at ss was +1.46 ns with no failing endpoint and
hold at ff +0.10 ns, for 105 hold buffers.

Inverter pairs and splits
-------------------------

The remaining stages were read one by one on the 30% placement (density
target 0.62). At ss a clkbuf_16 spends about 0.26 ns inside the cell even
lightly loaded, so each level cost 0.37 to 0.58 ns and the number of levels
set the insertion. Wire resistance mattered little (at most 0.048 ns a net),
wire and pin capacitance did. The script now:

- turns a tree buffer that drives only buffers (at most six) into a
  clkinv_16 together with all its loads, and fails if any sink sees an odd
  number of inversions (seen to fail on a copy with one leaf inverted)
- splits wide nodes from the leaves up, so roots are split too, and halves
  leaf buffers with more than 30 sinks
- times the pad step across the pads alone, pads every copy of a split root,
  and sets the leaf target once, half a step below the latest sink
- puts one trunk buffer on a trunk of up to 1.35 mm (600 um spacing), since
  a second buffer 128 um before the mux cost 0.31 ns
- takes the three root muxes up to mux2_8, 0.08 ns sooner on every sink

.. list-table::
   :header-rows: 1

   * - 30% placement, density 0.62, ss
     - before
     - after
   * - clk_core insertion min / mean / max (ns)
     - 4.024 / 4.138 / 4.255
     - 2.977 / 3.216 / 3.438
   * - clk_core skew (ns)
     - 0.231
     - 0.461
   * - scan_clk skew (ns)
     - 0.527
     - 0.461
   * - gate spread (ns)
     - 0.062
     - 0.181
   * - setup WNS / hold WNS after repair (ns)
     - +1.59 / +0.09
     - +1.65 / +0.09

The latest sink (cal_lag[0]) then took 0.216 ns at the port, 0.440 ns in
the trunk buffer, 0.436 ns in the mux, 0.501 ns in the gate and 0.380,
0.499, 0.526 and 0.342 ns in four inverter levels. Clock cells grew from
11,122 to 13,769 um2.

Half-density placement
----------------------

The routing run places at a density target of 0.50 (routability-trial.rst),
which spreads each region's flops further. The same script there gives
clk_core 3.594 / 3.897 / 4.498 ns at ss with 0.904 ns of skew, scan_clk skew
0.904 ns, gate spread 0.148 ns, clk_cfg and clk_host skew 0.120 and
0.191 ns, and setup +1.41 ns and hold +0.10 ns after repair (placement
parasitics). Two stray flops caused most of it: the tree builder hung
u_cal.entry[9].next[22] and u_avg.sample[63] directly on H-tree nodes beside
their leaf buffers, so those nodes were neither split (one kept 17 loads,
0.379 pF, 0.553 ns of slew) nor padded as nodes, and two pads went in front
of about 400 calibration flops. The ungated SRAM clock net was slow in slew,
not in delay: one clkinv_16 drove eight clock pins over 1,024 x 1,535 um
(0.584 pF, 0.91 to 0.96 ns at ss). The script now gives a stray flop its own
leaf, gives every SRAM clock pin its own buffer outside the macro, splits
nodes over five loads (roots over eight) and keeps split roots as buffers.

.. list-table::
   :header-rows: 1

   * - figure, ss with OCV
     - density 0.50, before
     - density 0.50, after
     - density 0.62, after
   * - clk_core insertion min / mean / max (ns)
     - 3.594 / 3.897 / 4.498
     - 3.048 / 3.231 / 3.421
     - 3.032 / 3.177 / 3.405
   * - clk_core skew, scan_clk skew (ns)
     - 0.904, 0.904
     - 0.373, 0.373
     - 0.372, 0.372
   * - gate spread (ns)
     - 0.148
     - 0.183
     - 0.182
   * - setup WNS, hold WNS after repair (ns)
     - +1.41, +0.10
     - +1.62, +0.07
     - +1.68, +0.09
   * - worst flop clock-pin slew at tt (ns), pins over 150 ps
     - 0.538, 57
     - 0.221, 155
     - 0.162, 13
   * - worst SRAM clock-pin slew at ss (ns)
     - 0.964
     - 0.081
     - 0.081

The tt figures come from a session of their own with the typical Liberty.
Flop clock pins still exceed the 150 ps that sign-off allows at tt behind
inverting leaves of 50 flops and widely spread averaging leaves. Splitting
inverting leaves as well (leaf size 25) pushed the calibration tree to
3.616 ns and was dropped.

Open
----

Nothing here is routed, so every figure is a placement estimate, and the
insertion margin is 79 to 95 ps. Flop clock-pin slew at tt misses 150 ps on
13 to 155 pins. Both stand in signoff/pending (clock_insertion, until the
clock report runs on a routed database).

Tree rework on the band placement
---------------------------------

On the first routed database the clock report found clk_core at 3.215 /
3.446 / 3.867 ns (min / mean / max) at ss with OCV, skew 0.652 ns, and
scan_clk skew 0.700 ns in shift mode (first-pass.rst). We traced the late
and early groups on the same placement with scan chains (build trG,
4_scan.odb), with the tree built by flow/cts.tcl and placement estimates.

- The eight averaging macros' clock pins were the latest sinks once routed.
  The ungated SRAM root, a clkinv_16 in the hub, drove four nodes at the
  die's corners (0.82 pF, 0.79 ns of slew, 0.60 ns), because the wide-node
  split had moved about 600 um of wire onto the root net, and the root was
  split by load count only.
- The latest flops (u_cal.entry[18] and [19]) sat behind a root copy that
  drove seven nodes over 589 x 547 um (0.61 ns) and nodes that the leaf
  split, which ran after the wide-node split, had loaded again to seven to
  nine buffers (0.67 ns).
- The earliest leaves (2.94 ns) were never padded, since the leaf balance
  counted whole steps below a target half a step short of the latest sink.
- In shift mode scan_clk reaches the three root muxes together, but the
  clk_cfg and clk_host trees had been balanced from their own pins, so the
  clk_cfg tree came 0.15 ns early.

The script now halves leaves before it splits wide nodes, splits a root
also while its loads lie more than 2,500 um from it in sum (root_reach) and
beyond four loads (root_fanout), drives the clk_core trunk with two
clkinv_16 in place of one clkbuf_16, counts branch and leaf balance from
each clock's root mux, pads no gated branch between its gate and its roots,
and rounds leaf pads to the nearest step of the largest measured branch
step.

.. list-table::
   :header-rows: 1

   * - placement estimates, ss with OCV
     - before
     - after
     - limit
   * - clk_core insertion min / mean / max (ns)
     - 2.947 / 3.116 / 3.363
     - 2.945 / 3.037 / 3.234
     - 3.5
   * - clk_core skew (ns)
     - 0.416
     - 0.289
     - 0.6
   * - clk_cfg / clk_host skew (ns)
     - 0.225 / 0.046
     - 0.341 / 0.051
     - 0.5
   * - scan_clk skew, shift (ns)
     - 0.573
     - 0.341
     - 0.5
   * - gate output spread (ns)
     - 0.122
     - 0.238
     - 0.3
   * - flop clock pins over 150 ps at tt, worst (ns)
     - 80, 0.163
     - 0, 0.114
     - 0
   * - setup WNS, hold WNS after repair (ns)
     - +1.83, +0.06
     - +1.69, +0.09
     -

The tt slews come from a session of their own with the typical Liberty.
Gate spread and clk_cfg skew grew but stay inside their limits.

Open: nothing of this is routed. On the first pass, routing added 0.33 ns
to the mean and 0.42 to 0.5 ns to the latest sinks; the slow nets that
caused most of that are gone, but the routed figure stands open until the
clock report runs on a routed database built with this script. The
thresholds were tuned on this one placement. The slowest stage left is the
calibration root copy (clkbuf_16, 0.36 pF, 0.72 ns).
