Fifteenth pass
==============

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` of 77b0830 from a clean
clone, from 05:35 to about 07:35 UTC, beside the end of the fourteenth pass's
sign-off for its first 30 minutes. The clone was brought to b7ef0f5 before
its sign-off step. b7ef0f5 changes only signoff/pending, so every stage ran
on 77b0830's inputs and sign-off read b7ef0f5's pending list. 77b0830 adds
to the fourteenth pass (runs/fourteenth-pass.rst) one change, the
corner-turn macros' clock chains along an L-shaped way. The placement up to
the tree stage equals the fourteenth pass's.

Sign-off
--------

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   OPEN  goals        1 of 2 items passed
           fail die_area_um2: 3.9225e+06 (at most 3.19e+06) [open: ...]
   figures: ... cell_area_um2=6.8607e+05 wire_length_um=3.4333e+06 power_mw=182.42
     setup_slack_ns=0.88584 hold_slack_ns=0.053834
   SIGNOFF OPEN limpet (not signed off): 27 passed; open: goals; not applicable: lock, frozen,
     rebuilt, levels, faults, record

Every check on the layout passes: antenna, electrical, routing, LVS and
timing among them. The antenna net of the fourteenth pass is gone with the
new routing. Only the outline goal is open, as listed.

Routing
-------

.. list-table::
   :header-rows: 1

   * - router
     - fourteenth pass
     - fifteenth pass
   * - first detailed route
     - 26
     - 41
   * - antenna round
     - 30
     - 43
   * - ECO round 1 / round 2
     - 2 / 2
     - 2 / 2
   * - jogs moved by the final stage
     - 2
     - 2 (din0[24] of both turned macros)
   * - sign-off's routing check, kit deck, LVS
     - clean, clean, clean
     - clean, clean (0 violations), clean

The ECO stage found 118 slew pins on its extraction of the routed database
(setup +0.885, hold +0.068 ns). Its first round sized 9 drivers and added
15 buffers, and left 0 slew and 0 capacitance misses (setup +0.886, hold
+0.070 ns). Its second round changed no cell.

Clock chains
------------

Each chain to a corner-turn clock pin now runs down from the hub to the
face points' line and then along it (by 1,162.4 504.2 um for the clk0 pins,
by 1,162.4 1,165.5 um for clk1), with its inverters 467 um apart for
ct_mem[1]'s clk0.

.. list-table::
   :header-rows: 1

   * - figure at ss, views' SPEF
     - fourteenth pass
     - fifteenth pass
   * - ct_mem[1] clk0
     - 3.589 ns
     - 3.423 ns
   * - ct_mem[0] clk0
     - 3.256 ns (ECO extraction)
     - 3.195 ns
   * - clk_core insertion, min / mean / max
     - 3.065 / 3.188 / 3.589 ns
     - 3.055 / 3.176 / 3.433 ns (at avg_mem[6]'s clk1)
   * - clk_core skew
     - 0.524 ns
     - 0.379 ns
   * - scan_clk skew (shift)
     - 0.577 ns
     - 0.444 ns

The last stage to ct_mem[1]'s clk0 still runs 1,473 um of wire (532 um on
met3, 940 um on met4) for 467 um between the inverters, since it follows the
channel between the macro and the south row. It takes 0.41 ns of the pin's
3.423 ns.

Own scripts
-----------

.. code-block:: text

   func clk_core ss insertion max                    3.433   limit <= 3.5    PASS
   func clk_core ss skew                             0.379   limit <= 0.6    PASS
   func clk_core ff insertion max                    1.292   limit <= 3.5    PASS
   func clk_cfg ss skew                              0.242   limit <= 0.5    PASS
   func clk_host ss skew                             0.201   limit <= 0.5    PASS
   func gate output spread ss                        0.191   limit <= 0.3    PASS
   func clk_core ss stages: trunk 0.653 (budget 0.6), root mux 0.450 (budget 0.8)
   func clk_core ss stages: ungated            gate   -   tree 2.330 (budget 1.8), total 3.433 at avg_mem[6].u_avg_mem.u_macro/clk1
   func clk_core ss stages: u_gate_dop         gate 0.672 (budget 0.5), tree 1.649 (budget 1.3), total 3.423 at ct_mem[1].u_ct_mem.u_macro/clk0
   func clk_core gated share                         0.976   limit >= 0.90   PASS
   11 passed, 0 failed
   shift scan_clk ss skew                            0.444   limit <= 0.5    PASS
   2 passed, 0 failed

- scan shift: 8 of 8 chains; four-state reset: 2,640 passed; gating: 17 of
  17 on the RTL and on the final netlist
- utilization: 28.1% against 48%, failed, as listed under the outline goal

This is the first whole build in which sign-off finds nothing open but the
outline goal and our own scripts miss nothing but utilization. The router
itself still ends at 2 violations before the final stage's jog repair.
