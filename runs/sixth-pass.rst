Sixth pass: make signoff of e827b2e
===================================

``make signoff THREADS=8 ECO=skip`` ran from a clean clone of e827b2e. It
adds to the fifth pass two changes: leaves of the clock tree are halved
until each is within the sink count and reach (233 leaves in seven passes,
against 186 in one), and slew and capacitance are repaired again on the
global route's estimate, with a second global route from the start (396
slew and 3 capacitance misses found, 326 cells resized, 123 buffers). The
tree stage's repair has no wire-length limit (runs/routing-hotspot.rst).
The flow took 54 minutes from the clean clone to the final database and
sign-off 18 more.

Sign-off said::

    SIGNOFF FAIL limpet (not signed off): 20 passed; failed: clocks, record; open: mutants, routing, antenna, drc, lvs, electrical, goals

``clocks`` failed only because nothing fails under its pending row any
more, and ``record`` because the figures moved (power 182.77 to 186.73 mW,
excepted endpoints 136 to 134). This build's figures were not written to
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - fifth pass (9705a9d)
     - sixth pass (e827b2e)
   * - setup, ss / hold, ff (sign-off)
     - +0.768 / +0.057 ns
     - +0.804 / +0.070 ns
   * - setup / hold at global route (estimates)
     - +0.54 / +0.07 ns
     - +0.60 / +0.06 ns
   * - slew pins over at ss / tt / ff
     - 451 / 63 / 1 (worst 1.884 ns)
     - 227 / 72 / 3 (worst 1.770 ns at ANTENNA_1740/DIODE and
       u_corr.lane[10].part[0].half_sum[0][5])
   * - capacitance pins over at ss
     - 3 (worst 233.9 against 198.7 fF)
     - 1 (place22109/X, 355.8 against 353.4 fF)
   * - clock slew at tt
     - 150.48 ps on 2 pins
     - within 150 ps on every clock pin
   * - first detailed route, end of iteration 9
     - 80
     - 10
   * - antenna round: diodes, first and last count
     - 155; 3,360 to 249
     - 184 for 115 nets; 3,887 to 200 after iteration 6
   * - sign-off's routing check by rule / shorts
     - 165 / 37
     - 182 / 51 (12 met4 spacing and 3 met4 shorts at the turned
       corner-turn macros, the rest between (1,030, 1,020) and (1,130,
       1,080) um)
   * - kit's DRC deck / LVS shorts / antenna nets
     - 20 / 18 / 1
     - 39 (21 m1.2, 14 m2.2, 4 m4.1) / 18 / 1 (net22638 on met3 at
       place22647/A, 766.29 against 400)
   * - clk_core insertion at ss (clock report)
     - 3.451 ns, skew 0.474 ns
     - 3.688 ns (fails against 3.5), skew 0.441 ns; 1.732 ns at ff
   * - scan_clk skew at ss, shift (clock report)
     - 0.500 ns (fails)
     - 0.441 ns
   * - gate-output spread at ss / gated share
     - 0.175 ns / 97.6%
     - 0.149 ns / 97.6%
   * - IR drop VPWR / power
     - 0.56% / 182.8 mW
     - 0.58% (10.4 mV) / 186.7 mW
   * - cell area
     - 688,410 um2
     - 699,850 um2

Our own scripts: scan shift 8 of 8 chains, four-state reset 2,640 passed,
gating 17 of 17 on the RTL and on the final netlist, clock report 10 of 11
in func (clk_core insertion at ss fails) and 2 of 2 in shift, utilization
28.1% against 48% (fails).

Cause of what is left
---------------------

Routing: the first detailed route nearly closes (10 after iteration 9),
and the antenna round then ends at 200 because it stops after iteration 6
while its count still falls. The router's iterations after the ninth and
the antenna round's after the sixth took under two minutes each here, so
9b5e6f2 lets them run to iterations 15 and 20. The turned corner-turn
macros' side-face pins now carry 15 of sign-off's 182 routing violations,
against 58 in the fifth pass.

Slew: the worst pins sit on nets of the correlator's lane half sums that
the antenna round gave diodes after the electrical repair had run, for
example 11 diodes (ANTENNA_187 to ANTENNA_197) on the net into
u_corr.lane[8].part[1].half_sum[0][10] at 1.627 ns.

clk_core insertion: the clock report's stages put the latest sink behind
the ungated root at avg_mem[1]'s clock pin (tree 2.565 ns against 1.8 for
gate and tree) and behind u_gate_dop at 3.674 ns. On placement estimates
the repeated leaf halving raised the latest sink from 3.293 ns (one
halving, the build of 3b9309c) to 3.408 ns, and each gate's tree by 0.1 to
0.24 ns; routing added 0.28 ns more. The clock slew at tt that the halving
was for now passes.
