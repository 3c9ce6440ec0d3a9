Seventh pass: make signoff of 9b5e6f2
=====================================

``make signoff THREADS=8 ECO=skip SIGNOFF_ARGS=--record`` ran from a
clean clone of 9b5e6f2, beside the end of the sixth pass's sign-off. It
differs from the sixth pass (runs/sixth-pass.rst) only in the detailed
route's iteration limits: up to 15 in the first route and 20 in the
antenna round, where the sixth pass stopped them after 9 and 6. Every stage
before detailed routing gave the same database as in the sixth pass. The
flow took 80 minutes to the final database, and the views and sign-off 32
more. Sign-off wrote runs/signoff.csv and said::

    SIGNOFF FAIL limpet (not signed off): 20 passed; failed: clocks; open: mutants, routing, antenna, drc, lvs, electrical, goals

``clocks`` failed only because nothing fails under its pending row
limpet:clocks, which 0568d1a removes.

Detailed route
--------------

The first route ended at 10 violations after iteration 9 and stayed at 10
through iteration 12, where the router stopped. The antenna round (184
diodes for 115 nets, only their nets rerouted) then ran all 21
iterations::

    3,887  1,160  1,055  502  351  224  200  179  100  99  45
    27  27  23  23  23  23  36  36  28  28

The correlator logic that held most of the sixth pass's violations is
clean in every check below. What is left lies at the two turned
corner-turn macros' side-face pins on met4.

.. list-table::
   :header-rows: 1

   * - figure
     - sixth pass (e827b2e)
     - seventh pass (9b5e6f2)
   * - router, end of the antenna round
     - 200 after iteration 6
     - 28 after iteration 20
   * - sign-off's routing check by rule / shorts
     - 182 / 51
     - 18 (14 met4 spacing and 4 met4 shorts, all at the turned
       corner-turn macros) / 3
   * - kit's DRC deck
     - 39 (21 m1.2, 14 m2.2, 4 m4.1)
     - 4 (m4.1 at (45.09, 766.57) and (2,262.26, 766.57) um)
   * - LVS shorts
     - 18
     - 3, each a din0[24] net of a corner-turn macro touching that macro's
       unconnected dout0[9] or dout0[10] pin on met4
   * - antenna nets
     - 1 (net22638, 766.29 against 400)
     - the same
   * - slew pins over at ss / tt / ff, capacitance at ss
     - 227 / 72 / 3, 1
     - the same
   * - setup, ss / hold, ff
     - +0.804 / +0.070 ns
     - +0.804 / +0.070 ns
   * - clock report
     - clk_core insertion 3.688 ns at ss (fails), every skew, the spread
       and the share pass
     - the same figures
   * - IR drop VPWR / power
     - 0.58% / 186.73 mW
     - the same

Our own scripts: scan shift 8 of 8 chains, four-state reset 2,640 passed,
gating 17 of 17 on the RTL and on the final netlist, clock report 10 of 11
in func (clk_core insertion at ss) and 2 of 2 in shift, utilization 28.1%
against 48% (fails).

Cause of what is left
---------------------

Routing, DRC and LVS: the shorts put a corner-turn macro's din0[24] net on
the macro's unconnected dout0[9] or dout0[10] pin shape on met4, at y =
766.57 and 779.48 um on both macros, and the met4 spacing misses are
read-data wires beside the same faces. The router's remaining count after
iteration 13 moved between 23 and 36 without falling further.

Slew, capacitance and the antenna net: unchanged from the sixth pass,
since detailed routing does not change them here; see runs/sixth-pass.rst.
