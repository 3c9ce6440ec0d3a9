The ungated SRAM root at the tree stage
=======================================

In the eleventh pass (runs/eleventh-pass.rst) sign-off found 3 pins over the
0.75 ns slew limit at ss in each mode, all on the ungated SRAM clock tree:
clkbuf_1_0_0_clk_core_memory_1_out_2/A at 0.824 ns and
clkbuf_1_1_0_clk_core_memory_1_out_3/A at 0.778 ns among them. The tree
stage split the ungated SRAM root once, so each of its two clkbuf_16 copies
in the hub drove two level-1 nodes at two corners of the die, across the
macro rows: 1,704 and 1,801 um of summed distance, 0.43 and 0.36 pF after
extraction on the kit's maximum RC. The ECO stage sizes no clock net.

What was run
------------

On the eleventh pass's scan database (036b504), outside the flow, each
trial its own build folder, 4 and 3 threads, beside the tag rebuild:

- A (593d7b1): the ungated SRAM root split down to one load a copy
  (memory_root_fanout 1), then the shift-mode hold stage and global route
- B: A, and every gated root split beyond two loads (root_fanout 2 for 4),
  to the tree stage only
- C: A, and the roots split while their loads lie more than 1,800 um from
  them in sum (root_reach 1800 for 2500), to the tree stage only, 1 thread

Each was read with flow/clock_report.tcl in func on placement estimates,
and the level-1 input slews of the ungated SRAM tree with report_slews on
placement estimates at ss.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - eleventh pass
     - A
     - B
     - C
   * - roots of the ungated SRAM tree
     - 2, each 2 loads
     - 4, each 1 load
     - 4, each 1 load
     - 4, each 1 load
   * - level-1 input slew at ss, placement estimate
     - 0.56 / 0.57 ns
     - 0.32 to 0.34 ns
     - not read
     - not read
   * - root net capacitance, placement estimate
     - 0.35 to 0.37 pF
     - 0.19 to 0.21 pF
     - not read
     - not read
   * - latest sink of each branch after the root mux, ss, tree stage: cal / corr / dop
     - 2.208 / 2.106 / 2.175 ns
     - 2.199 / 2.088 / 2.176 ns
     - 2.413 / 2.469 / 2.094 ns
     - 2.183 / 2.164 / 2.138 ns
   * - ungated SRAM branch, latest sink before the balance
     - 1.915 ns
     - 1.637 ns
     - 1.652 ns
     - 1.639 ns
   * - leaf balance buffers
     - 497
     - 450
     - 719
     - 349
   * - clk_core insertion at ss, placement estimate (clock report)
     - 3.193 ns (u_dop.u_dft.shifted_imag[8])
     - 3.193 ns (same sink)
     - not read
     - not read
   * - clk_core skew at ss, placement estimate
     - 0.349 ns
     - 0.414 ns
     - not read
     - not read
   * - global route: overflow, setup, hold
     - 0, +0.82, +0.06 ns
     - 0, +0.69, +0.06 ns
     - not run
     - not run

Lines from the trees' balance report of A:

.. code-block:: text

   clk_core_memory_1_out      16 sinks, min 1.543 mean 1.593 max 1.637, wanted +0.561, 2 buffers for +0.435
   clk_cal                  2369 sinks, min 1.726 mean 1.924 max 2.199, wanted +0.000, 0 buffers for +0.000
   464 leaf buffers, 450 buffers added in front of them at 0.287 ns a step

Reading
-------

- A takes the level-1 input slew of the ungated SRAM tree down by about 40%
  on placement estimates. If extraction on the maximum RC scales it as in
  the eleventh pass (0.56 to 0.82 ns), the worst pin would come to about
  0.49 ns. That is an estimate; A is taken (593d7b1) and a whole build of it
  was started.
- A moves no latest sink: the ungated SRAM sinks are now early and the
  balance pads them, with 47 fewer leaf pads.
- The skew on placement estimates rose from 0.349 to 0.414 ns because an
  averaging leaf (u_avg.sample[29] and its neighbours, 2.779 ns) ends
  earlier after the leaf balance, not because of the SRAM tree. In the
  eleventh pass the skew grew from 0.349 ns here to 0.586 ns after
  extraction, so whether A keeps clk_core skew within 0.6 ns and what it
  does to scan_clk skew is left to the whole build.
- C splits the heavy roots only (the calibration and correlation gates
  each drive about twice the roots). The latest calibration sink comes
  0.016 ns sooner, the correlation tree's 0.076 ns later and the Doppler
  macros' 0.084 ns later; the latest sink of all moves from 2.199 to 2.183
  ns, within what the leaf balance moves from run to run. It is not taken.
- B puts twice the roots on each gate. The gates' loads grow, and the
  correlation and calibration trees end 0.2 to 0.38 ns later: more copies
  below a gate cost more than the lighter roots gain. It is not taken.

Where the latest calibration sink's time goes
---------------------------------------------

For the next change to the trees: the capture clock path of
u_cal.entry[20].next[12] in the eleventh pass's final database, timed at ss
in func on sign-off's maximum-RC SPEF with ``report_checks
-format full_clock_expanded`` (no OCV derate in this report; the clock
report gives this sink 3.514 ns with it):

.. code-block:: text

   Fanout  Cap   Slew  Delay   Time   Description
        1  0.04  0.14   0.10  13.43 ^ clk_core (in)
        1  0.21  0.23   0.22  13.65 v clk_core_trunk_1/Y (sky130_fd_sc_hd__clkinv_16)
        1  0.18  0.19   0.27  13.92 ^ clk_core_trunk_2/Y (sky130_fd_sc_hd__clkinv_16)
        7  0.05  0.17   0.43  14.35 ^ u_mux_core.u_mux/X (sky130_fd_sc_hd__mux2_8)
        8  0.08  0.36   0.55  14.90 ^ u_gate_cal.u_gate/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        4  0.43  0.65   0.65  15.55 ^ clkbuf_0_clk_cal_64_66/X (sky130_fd_sc_hd__clkbuf_16)
        5  0.29  0.37   0.70  16.25 v clkbuf_2_1_0_clk_cal_48/Y (sky130_fd_sc_hd__clkinv_16)
       25  0.10  0.15   0.25  16.50 ^ clkbuf_leaf_13_clk_cal_half1/Y (sky130_fd_sc_hd__clkinv_16)

The root copy drives 0.43 pF (four nodes, 2,110 um in sum) with a 0.65 ns
edge, and the node below it, a clkinv_16 into 0.29 pF, takes 0.70 ns on
that edge. A root of the same tree with 0.22 pF gave a 0.35 ns edge (0.59 ns) and
its node, a clkinv_16 into 0.05 pF, 0.24 ns. Lighter roots would gain there, but B and C show that
each copy also loads the gate and the trees' own balance, so the gain did
not reach the latest sink at the tree stage.
