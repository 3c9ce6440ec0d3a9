ECO trial of 4cb5129 on the eighth pass's routed database
=========================================================

The tenth pass's clone (the eighth pass's stages, runs/tenth-pass.rst) was
copied and brought to 4cb5129, and ``make signoff THREADS=4 -o
build/flow/stamp/droute -o build/flow/5_2_droute.odb`` ran in it: the
eighth pass's detailed route was kept as it was, and the ECO stage, fill,
GDS, views, sign-off and our own scripts were rebuilt, with the ECO stage
and the views extracting on the kit's RC corners (runs/rc-corners.rst). It
is a trial at 4 threads, not a build of a commit's own stages: 4cb5129
changes flow/settings.tcl, so its own build runs every stage. It took 89
minutes beside the eleventh pass.

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - extraction of the routed database, maximum RC at ss
     - setup +0.876 ns, hold +0.029 ns, 169 slew pins over (the tenth pass
       saw 144 on the typical rules)
   * - round 1
     - stronger pads (clkbuf_16) on three late sinks: avg_mem[0]'s clk0
       3.595 to 3.588 ns, avg_mem[1]'s clk0 3.542 to 3.536 ns and
       avg_mem[7]'s clk1; the pads of avg_mem[6]'s clk0 and three other
       macro pins kept; 124 late calibration flops (up to 3.52 ns) have no
       pad in front of their leaves; 9 pads in front of early leaves (0.319 ns a pad); 12 drivers
       sized and 26 buffers, one of them a clkbuf_16 on clk_host's pin net
       (0.890 ns), placed 487 um from the pin at the free site nearest to
       the middle of the net; router ended at 14 violations, no net over the
       antenna ratio
   * - extraction after round 1
     - setup +0.878 ns, hold +0.029 ns, 9 slew pins over: four res_data
       ports (0.76 to 0.83 ns), three pins of the ungated SRAM tree's
       first two levels (0.77 to 0.82 ns), and one ECO buffer's input
       (0.96 ns)
   * - round 2
     - avg_mem[0]'s clk0 pad, now a clkbuf_16, taken out (0.488 ns); 4
       pads in front of early leaves; 1 buffer; the res_data ports passed
       over, since the stage skipped a miss that the report names at a
       port; router ended at 4
   * - extraction after round 2
     - setup +0.878 ns, hold +0.030 ns, 7 slew pins over

Sign-off
--------

``signoff run`` said SIGNOFF OPEN with 23 checks passed; open: mutants,
routing, drc, lvs, electrical and goals (the trial's clone has no locked
limits beside it, so the lock check had nothing to compare).

- electrical: 7 pins over 0.75 ns at ss, the same 7 that the ECO stage's
  own extraction gave (worst res_data[31] 0.834 ns, then
  clkbuf_1_0_0_clk_core_memory_1_out_2/A 0.824 ns); none at tt or ff. In
  the tenth pass sign-off saw 35 and the ECO stage 10.
- routing, DRC and LVS: the same misses as the tenth pass, at the same
  places: 2 met4 spacing at ct_mem[0].u_ct_mem.read_data[16], 2 met4
  shorts and 2 shorts (each corner-turn macro's din0[24] net onto its
  unconnected dout0[9] pin), 4 m4.1
- setup +0.878 ns (func, ss), hold +0.030 ns (func, ff); IR drop 0.562% on
  VPWR (10.1 mV); power 183.6 mW at tt on the workload

Our own scripts: scan shift 8 of 8 chains, four-state reset 2,640 passed,
gating 17 of 17 on the RTL and on the netlist, utilization 28.1% (fails).
The clock reports, on the views' SPEFs (maximum RC at ss, minimum at ff):

.. list-table::
   :header-rows: 1

   * - clock
     - ss min / mean / max
     - ss skew
     - ff min / mean / max
   * - clk_core
     - 3.006 / 3.189 / 3.592 ns
     - 0.586 ns (limit 0.6)
     - 1.133 / 1.189 / 1.372 ns
   * - clk_cfg
     - 3.329 / 3.437 / 3.566 ns
     - 0.236 ns
     - 1.239 / 1.286 / 1.330 ns
   * - clk_host
     - 3.571 / 3.680 / 3.767 ns
     - 0.196 ns
     - 1.310 / 1.352 / 1.380 ns
   * - scan_clk (shift)
     - 3.879 / 4.062 / 4.465 ns
     - 0.586 ns, fails the 0.5 ns limit
     - 1.428 / 1.486 / 1.668 ns

The gate outputs lie within 0.177 ns at ss. clk_core's latest sink is
avg_mem[6]'s clk0 at 3.592 ns, and its earliest are ungated flops
(corr_out_tag[8] at 3.006 ns, then u_seq.link_tag) on a leaf whose sinks
spread too far for one pad. clk_host's tree came 0.32 ns earlier on
average than the tenth pass's on the maximum RC (4.003 ns, runs/rc-corners.rst).
We take that to be the port buffer, with the pin's 0.89 ns edge no longer
slowing the trunk's first stage; the tree was not broken down by stage.

What it decided
---------------

- The extraction on the kit's corners closes the gap between the ECO
  stage's view and sign-off's: both give the same 7 pins.
- Output ports need the repair too, which 7e43fe7 adds.
- On the maximum RC the ECO's pads cannot bring clk_core under 3.5 ns or
  scan_clk's skew under 0.5 ns: the calibration flops sit at 3.52 ns with
  no pad, avg_mem[6]'s pad can come out only by making that pin the
  earliest sink, and the earliest sinks lie on leaves too wide to pad.
