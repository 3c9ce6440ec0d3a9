Tenth pass: make signoff of df75496 on the eighth pass's stages
===============================================================

After the eighth pass (runs/eighth-pass.rst) its clone was brought to
df75496 and ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran again in
it. Between 28e9fef and df75496 only the ECO stage changed (flow/eco.tcl
and its recipe in the Makefile), so every stage before it kept its inputs'
hashes and was not run again; the ECO stage, fill, GDS, views, sign-off and
our own scripts were rebuilt. A clean build of df75496 has the same inputs
at every stage, but was not run. The rebuild took 67 minutes beside
a local CI run at its end.

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - extraction of the routed database
     - setup +1.004 ns, hold +0.006 ns, 144 slew pins over
   * - round 1
     - the late pads of avg_mem[6] and avg_mem[0]'s outer clock pins
       (3.508 and 3.469 ns) kept, since taken out they would leave those
       pins at 2.959 and 2.988 ns, before the skew window; 73 pads in front
       of early leaves (0.317 ns a pad); 11 drivers sized and 20 buffers;
       168 nets touched. Router 1,293 down to 6, antenna round (9 nets)
       ended at 16, no net over the ratio
   * - extraction after round 1
     - setup +1.122 ns, hold +0.007 ns, 11 slew pins over
   * - round 2
     - the two late pads kept again (3.500 and 3.463 ns); 8 more pads in
       front of early leaves (0.269 ns a pad), the earliest sink having
       come to 3.039 ns; 2 drivers sized; 12 nets touched. Router 224 down
       to 4, no antenna round needed
   * - extraction after round 2
     - setup +1.122 ns, hold +0.007 ns, 10 slew pins over, no capacitance
       miss

Clock report
------------

::

    func clk_core ss insertion                   8100 sinks, min 3.051 mean 3.172 max 3.500
    func clk_core ss insertion max                    3.500   limit <= 3.5    FAIL
    func clk_core ss skew                             0.450   limit <= 0.6    PASS
    func gate output spread ss                        0.174   limit <= 0.3    PASS
    shift scan_clk ss skew                            0.475   limit <= 0.5    PASS

The report rounds to 3.500 ns but its comparison is on the unrounded
figure, which lies above 3.5 ns by less than 0.5 ps, at avg_mem[6]'s clk0.
The pads in front of early leaves brought the earliest clk_core sink from
2.942 to 3.051 ns, so clk_core's skew fell from 0.562 to 0.450 ns and
scan_clk's from 0.562 to 0.475 ns, both within their limits again. The
latest sink stays behind its 0.5 ns pad: a pad of that size can be taken
out only by making the pin the earliest sink. The stage lines still name
avg_mem[7] for the ungated branch (see runs/eighth-pass.rst).

Sign-off
--------

Sign-off wrote runs/signoff.csv and said::

    SIGNOFF FAIL limpet (not signed off): 21 passed; failed: antenna; open: mutants, routing, drc, lvs, electrical, goals

``antenna`` failed, as in the eighth pass, only because its pending row
had nothing left to cover; c90e2ac removes the row.

.. list-table::
   :header-rows: 1

   * - figure
     - eighth pass
     - tenth pass
   * - setup at ss / hold at ff
     - +0.880 / +0.030 ns
     - +0.989 / +0.030 ns
   * - slew pins over at ss / tt / ff, capacitance
     - 32 / 0 / 0, 0
     - 35 / 0 / 0, 0; worst _064296_/A1 1.003 ns
   * - router (sign-off's count)
     - 8
     - 4
   * - sign-off's routing check
     - 6 met4 spacing, 2 met4 shorts, 2 shorts
     - 2 met4 spacing (ct_mem[0].u_ct_mem.read_data[16] beside the macro's
       east face), 2 met4 shorts, 2 shorts (din0[24] onto the unconnected
       dout0[9] pin of each corner-turn macro)
   * - kit's DRC deck / LVS shorts / antenna nets
     - 4 m4.1 / 2 / 0
     - 4 m4.1 / 2 / 0
   * - IR drop VPWR / power
     - 0.56% / 183.50 mW
     - 0.56% (10.2 mV) / 184.05 mW
   * - cell area / placed cells
     - 693,629 um2 / 76,742
     - 694,773 um2 / 76,830

The ECO stage's own extraction counted 10 slew pins after its second round
and sign-off's 35: its aim of 0.65 ns does not leave room enough on every
net, which is not mended here.

Our own scripts: scan shift 8 of 8 chains, four-state reset 2,640 passed,
gating 17 of 17 on the RTL and on the final netlist, the clock report 10 of
11 in func (clk_core insertion) and 2 of 2 in shift, utilization 28.1%
against 48% (fails).
