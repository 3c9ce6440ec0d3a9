Thirteenth pass
===============

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` of 3c64bf1 from a clean
clone, from 21:16 to about 00:30 UTC, alone on the machine. 3c64bf1 adds to
the twelfth pass's flow the met3 track grid through the turned corner-turn
macros' side-pin centres (runs/met3-tracks.rst) and the schedule bench's
nine runs. Its global placement equals the track trial's (HPWL 2,560,773 um
after detailed placement), so the placement differs from the twelfth pass's.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
           fail slew/func/ss_100C_1v60: 4 pins over; worst eco2_buffer_1/A 1.167 ns (at most 0.75), _081558_/Y 1.167 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 4 pins over; worst eco2_buffer_1/A 1.167 ns (at most 0.75), _081558_/Y 1.167 ns (at most 0.75)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_rdata[6]
   OPEN  routing      4 of 6 items passed
   OPEN  lvs          10 of 11 items passed
   OPEN  drc          3 of 4 items passed
   OPEN  goals        1 of 2 items passed
   figures: ... cell_area_um2=6.9085e+05 wire_length_um=3.4446e+06 power_mw=184.49
     setup_slack_ns=0.53211 hold_slack_ns=0.010858
   SIGNOFF FAIL limpet (not signed off): 23 passed; failed: electrical; open: routing, drc, lvs, goals;
     not applicable: lock, frozen, rebuilt, levels, faults, record

Routing
-------

.. list-table::
   :header-rows: 1

   * - router
     - twelfth pass (593d7b1)
     - thirteenth pass (3c64bf1)
   * - first detailed route
     - 63
     - 26
   * - antenna round
     - 172
     - 28
   * - ECO round 1 / round 2
     - 18 / 10
     - 2 / 2
   * - sign-off's routing check
     - 4 spacing, 2 shorts by rule, 2 shorts
     - 2 shorts by rule, 2 shorts
   * - kit deck
     - 4 m4.1
     - 4 m4.1

The read pins are now reached by a via3 at the pin centre on a met3 track,
and their met4 spacing misses are gone. The two din0[24] shorts stay: the
router enters din0[24] by a wrong-way met4 wire on the met4 track at
766.70 um (0.46 + 0.92k), 0.37 um below the pin centre, from a via3 outside
the face at x = 42.63 um, and that wire overlaps dout0[9] by 0.03 um.

New misses
----------

- Slew: the ECO stage's first round put eco1_buffer_1 (buf_8) on the net
  of _081558_ (a21oi_1, 0.894 ns), placed at (694.1, 446.1) um, and its
  second round put eco2_buffer_1 (buf_8) in front of it, so the a21oi_1
  still drives the long wire. Sizing the driver first, or buffering beside
  it, is the fix to try.
- Port buffers: cfg_rdata[6] is driven by its flop, which also feeds logic
  and a scan input; no port buffer is left on it.
- Clock: clk_core reaches ct_mem[1]'s clk0 at 3.772 ns at ss (limit 3.5)
  through u_gate_dop (gate 0.652 ns, tree 2.027 ns), and ct_mem[0]'s clk0 at
  3.674 ns. The ECO stage pads no corner-turn leaf. scan_clk skew is
  0.589 ns at ss against 0.5.

Own scripts
-----------

.. code-block:: text

   func clk_core ss insertion max                    3.772   limit <= 3.5    FAIL
   func clk_core ss skew                             0.589   limit <= 0.6    PASS
   func clk_core ff insertion max                    1.426   limit <= 3.5    PASS
   func clk_cfg ss skew                              0.235   limit <= 0.5    PASS
   func clk_host ss skew                             0.187   limit <= 0.5    PASS
   func gate output spread ss                        0.171   limit <= 0.3    PASS
   func clk_core gated share                         0.976   limit >= 0.90   PASS
   10 passed, 1 failed
   shift scan_clk ss skew                            0.589   limit <= 0.5    FAIL
   1 passed, 1 failed

- scan shift: 8 of 8 chains; four-state reset: 2,640 passed; gating: 17 of
  17 on the RTL and on the final netlist
- utilization: 28.1% against 48%, failed, as listed

The layout picture was not redrawn from this build. The track grid is kept
for its routing gain; the electrical and clock misses are listed in
signoff/pending and were not worked on after this run.
