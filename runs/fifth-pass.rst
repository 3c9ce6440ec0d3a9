Fifth pass: make signoff of 9705a9d
===================================

``make signoff THREADS=8 ECO=skip`` ran from a clean clone of 9705a9d. The
flow took 76 minutes to the final database and sign-off 17 more. It adds to
the fourth pass an input buffer on every data port, leaves halved by the
span of their sinks, and electrical repair at the tree stage aimed 25% under
the slew limit and 20% under the capacitance limits. The ECO stage was
skipped.

Sign-off said SIGNOFF FAIL with 20 checks passed, failed only on record
because the figures moved (setup +0.170 to +0.768 ns). ``signoff run
--record`` on the same build wrote runs/signoff.csv and said::

    SIGNOFF OPEN limpet (not signed off): 20 passed; open: mutants, routing, antenna, drc, lvs, clocks, electrical, goals

.. list-table::
   :header-rows: 1

   * - figure
     - fourth pass (646d3d9)
     - fifth pass (9705a9d)
   * - setup, func, ss / hold, ff
     - +0.170 / +0.055 ns
     - +0.768 / +0.057 ns
   * - setup / hold at global route (estimates)
     - +0.35 / +0.07 ns
     - +0.54 / +0.07 ns
   * - slew pins over at ss / tt / ff
     - 1,086 / 98 / 14
     - 451 / 63 / 1 (worst 1.884 ns at ss)
   * - capacitance pins over at ss
     - 9
     - 3 (worst 233.9 against 198.7 fF)
   * - clock slew at tt
     - 183.62 ps, 108 pins
     - 150.48 ps, 2 pins (u_dop.buffer[1][44])
   * - first detailed route, end of iteration 9
     - 123
     - 80
   * - antenna round, first and last count
     - 3,623 to 284
     - 3,360 to 249
   * - sign-off's routing check by rule / shorts
     - 153 / 26
     - 165 / 37
   * - kit's DRC deck / LVS shorts / antenna nets
     - 20 / 16 / 1
     - 20 (4 m1.2, 12 m2.2, 4 m4.1) / 18 / 1
   * - clk_core insertion at ss (clock report)
     - 3.407 ns
     - 3.451 ns (1.498 at ff), skew 0.474 ns
   * - scan_clk skew at ss, shift (clock report)
     - 0.459 ns
     - 0.500 ns, fails against 0.5
   * - power
     - 181.0 mW
     - 182.8 mW

Our own scripts: scan shift 8 of 8 chains, four-state reset 2,640 passed,
gating 17 of 17 on the RTL and on the final netlist, clock report 11 of 11
in func and 1 of 2 in shift, utilization 28.1% against 48% (fails).

Cause of what is left
---------------------

The routing violations sit where they sat in the fourth pass: 58 met4
spacing at the turned corner-turn macros' side-face pins, and the met1 to
met3 shorts and spacing between (1,010, 920) and (1,130, 1,090) um. There the
correlator's pair sums (u_corr.pair_plus, pair_minus and their negations)
meet the lane half sums. A count of signal pins in 40 um bins on the final
database puts those bins between rank 8 and rank 515 of 981, at 0.52 to 0.70
of cell area, so the cause is wires passing through rather than pin density.
Global route reported tiles there at 17 tracks of 16 before its extra
iterations.

Of the 40 worst slew misses at ss, 30 are placement buffers driving one
load over 250 to 700 um, with antenna diodes on many of them. The tree
stage's repair saw them within the limit on the placement estimate. The
next build should buffer such wires at a maximum length, about 250 um. It
was not built here.

Not run: the ECO stage, and the rows arrangement's global route, whose
earlier run stopped with the machine.
