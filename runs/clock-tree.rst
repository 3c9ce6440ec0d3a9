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

Open
----

The insertion delay misses 3.5 ns by 0.58 ns. The calibration region's
2,369 flops spread over most of the die, and its slowest path needs four
clkbuf_16 stages below the gate (0.40, 0.59, 0.65 and 0.52 ns) after
1.45 ns to the gate output (trunk 0.55 ns, root mux 0.45 to 0.48 ns, gate
0.38 ns). Every other leaf is padded up to that sink for skew, so the mean
follows the maximum. A trial with at most three loads a node made the
calibration tree slower (4.35 ns) and was dropped. The miss stands in
signoff/pending (clock_insertion).
