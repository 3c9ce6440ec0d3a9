The tenth pass on the kit's RC corners
======================================

Up to df75496 the ECO stage, the views and the clock report extracted the
routed wires once, on the flow's typical pattern rules, and read that SPEF
at ss and at ff alike. Sign-off extracts each corner on the kit's own
OpenRCX rules for its RC corner: maximum RC at ss, nominal at tt and minimum
at ff. In the tenth pass the ECO stage therefore saw 10 slew misses at ss
where sign-off saw 35 (runs/tenth-pass.rst), and the clock report timed the
tree on lighter wires than the block has at ss.

What was run
------------

On the tenth pass's final database (df75496), outside the flow, at 4
threads:

- the extraction that flow/rcx.tcl now makes: the kit's maximum and minimum
  rules, with the cut resistances of the kit's technology LEF, into one SPEF
  for ss and one for ff
- flow/clock_report.tcl in func on those two SPEFs, first as of df75496 and
  then with the stage lines keyed by clock pin (dd8832f)
- in a session on the ECO stage's first-round database and its SPEF, each
  of six cells put in place of the clkbuf_8 pad in front of avg_mem[6]'s
  and avg_mem[0]'s outer clock pins, the arrival read back as the ECO stage
  reads it, and then after a timing report; the same on the maximum-RC SPEF
  for clkbuf_16 and clkbuf_4

Clock insertion on the maximum RC
---------------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - ss min / mean / max, nominal RC (tenth pass)
     - ss min / mean / max, maximum RC
     - ss skew, maximum RC
   * - clk_core
     - 3.051 / 3.172 / 3.500 ns
     - 3.091 / 3.228 / 3.588 ns
     - 0.497 ns (limit 0.6)
   * - clk_cfg
     - 3.234 / 3.339 / 3.467 ns
     - 3.329 / 3.437 / 3.565 ns
     - 0.236 ns
   * - clk_host
     - 3.816 / 3.940 / 4.022 ns
     - 3.895 / 4.003 / 4.091 ns
     - 0.196 ns

At ff on the minimum RC clk_core spans 1.141 to 1.369 ns, and the five gate
outputs lie within 0.177 ns of one another at ss. The report's stage lines
at ss, keyed by clock pin::

    func clk_core ss stages: trunk 0.677 (budget 0.6), root mux 0.451 (budget 0.8)
    func clk_core ss stages: ungated            gate   -   tree 2.460 (budget 1.8), total 3.588 at avg_mem[0].u_avg_mem.u_macro/clk0
    func clk_core ss stages: u_gate_avg         gate 0.466 (budget 0.5), tree 1.776 (budget 1.3), total 3.369 at u_avg.sample[46]$_DFF_P_/CLK
    func clk_core ss stages: u_gate_cal         gate 0.606 (budget 0.5), tree 1.785 (budget 1.3), total 3.518 at u_cal.entry[20].next[12]$_DFFE_PP_/CLK
    func clk_core ss stages: u_gate_dop         gate 0.439 (budget 0.5), tree 1.770 (budget 1.3), total 3.337 at u_dop.u_dft.operand_real[1][2]$_DFFE_PP_/CLK
    func clk_core ss stages: u_gate_corr        gate 0.616 (budget 0.5), tree 1.601 (budget 1.3), total 3.345 at u_corr.lane[8].part[0].half_sum[0][1]$_DFF_P_/CLK
    func clk_core ss stages: u_gate_out         gate 0.475 (budget 0.5), tree 1.714 (budget 1.3), total 3.318 at u_out.u_fifo.memory[6][20]$_DFFE_PP_/CLK

Keyed by instance, as up to this commit, the ungated line named
avg_mem[1] at 3.529 ns: a macro's second clock pin overwrote its first.

So the tenth pass's clk_core insertion is 3.588 ns at ss on the RC that
sign-off uses, 0.088 ns over the limit, and not 3.500 ns. Every stage but
the root mux is over its budget: the trunk by 0.077 ns, the calibration and
correlation gates by 0.106 and 0.116 ns, and each gated tree by 0.30 to
0.49 ns. The sinks over 3.5 ns are not only the padded macro pins: the
calibration flops behind u_gate_cal reach 3.52 ns with no pad in front of
their leaves.

The ECO stage read stale arrivals
---------------------------------

With the nominal SPEF the arrival at avg_mem[6]'s clk0 read 3.500 ns for
every one of the six cells until a timing report made the timer search
again. After the search: clkbuf_16 3.494, clkbuf_4 3.559, clkbuf_2 3.587,
clkbuf_1 3.698, buf_16 3.456 and buf_8 3.447 ns. The ECO stage measured each
stronger pad with the same read, so from the eighth pass on it never kept a
stronger pad. On the maximum RC a clkbuf_16 gains 6 ps at avg_mem[0]'s clk0
(3.588 to 3.582 ns) and clkbuf_4 loses 59 ps.

What changed (4cb5129)
----------------------

- flow/rcx.tcl: the kit's rules for each RC corner and its cut resistances,
  used by the ECO stage's extractions (ss and ff) and by the views (ss, tt
  and ff, one SPEF each); the clock reports read the ss and ff SPEFs
- the ECO stage searches before it reads an arrival, and keeps a stronger
  pad on a late sink wherever it gains 3 ps or more
- a clock port's net over the slew aim gets a clkbuf_16 at the free place
  nearest to the middle between the pin and its loads

The buffers of the bus and buffer-type cells (buf_8, buf_16) would gain more
at these pads, but the ECO stage's walk of the tree follows clock buffers and
inverters only, so they are not used in the tree.
