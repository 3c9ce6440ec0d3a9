Fourteenth pass
===============

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` of ef518d3 from a clean
clone, from 04:14 to 06:03 UTC. The clone was started at 640090f and
brought to ef518d3 before its detailed route. ef518d3 changes only the
final stage (flow/final.tcl, flow/pin_jogs.tcl and its Makefile line), so
every stage ran on ef518d3's inputs. Against the thirteenth pass
(runs/thirteenth-pass.rst) it adds:

- the corner-turn macros' clock chains (e33bcd9)
- ECO buffers beside drivers weaker than themselves (0da6596)
- output port buffers after the scan stitch (28c0afb, 3ade5fe)
- the final stage's jog repair for shorts onto unconnected macro pins
  (ef518d3)

The placement up to the tree stage equals the thirteenth pass's.

Sign-off
--------

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: net25311 on met4 at ct_mem[1].u_ct_mem.u_macro/addr1[8] (ratio 444.12, at most 400.00)
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row limpet:electrical: remove the row
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row limpet:routing: remove the row
   FAIL  lvs          11 of 12 items passed
           fail pending/*: nothing fails under the pending row limpet:lvs: remove the row
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row limpet:drc: remove the row
   OPEN  goals        1 of 2 items passed
   figures: ... cell_area_um2=6.8549e+05 wire_length_um=3.4345e+06 power_mw=182.17
     setup_slack_ns=0.99741 hold_slack_ns=0.030796
   SIGNOFF FAIL limpet (not signed off): 22 passed; failed: routing, antenna, drc, lvs, electrical;
     open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Electrical, routing, LVS and the kit's DRC deck now pass, and four of the
five failures are pending rows that nothing fails under any more. They are
removed in b7ef0f5. The one real failure is new: net25311 runs on met4 into
ct_mem[1]'s addr1[8], and its met4 side area is 444 times the pin's gate
area against 400. The ECO stage's antenna repair put ANTENNA_2566 on the
net, and OpenROAD's own check still finds the same ratio after it. No fix
was tried in this pass.

Routing
-------

.. list-table::
   :header-rows: 1

   * - router
     - thirteenth pass
     - fourteenth pass
   * - first detailed route
     - 26
     - 26
   * - antenna round
     - 28
     - 30
   * - ECO round 1 / round 2
     - 2 / 2
     - 2 / 2 (the antenna reroute of each round lists the same two shorts twice)
   * - jogs moved by the final stage
     - not in the flow
     - 2 (din0[24] of both turned macros)
   * - sign-off's routing check, kit deck, LVS
     - 2 shorts by rule and 2 shorts, 4 m4.1, 2 shorts
     - clean, clean, clean

.. code-block:: text

   6_final/pin_jogs.rpt
   net23495 at din0[24] of ct_mem\[0\].u_ct_mem.u_macro, onto dout0[9]: jog moved from 766.700 to 767.070 um
   net26531 at din0[24] of ct_mem\[1\].u_ct_mem.u_macro, onto dout0[9]: jog moved from 766.700 to 767.070 um
   2 jogs moved

Timing and electrical
---------------------

The ECO stage found 55 slew pins on its extraction of the routed database
(setup +1.002, hold +0.068 ns). Its first round sized 6 drivers and added 9
buffers and left 0 slew and 0 capacitance misses (setup +0.997, hold
+0.067 ns). Sign-off passes slack (48 of 48) and electrical in both modes
with setup +0.997 ns and hold +0.031 ns. The scan stage added 2 output port
buffers (cfg_rdata[6], and one for cfg_awready and cfg_wready).

Own scripts
-----------

.. code-block:: text

   func clk_core ss insertion                   8100 sinks, min 3.065 mean 3.188 max 3.589
   func clk_core ss insertion max                    3.589   limit <= 3.5    FAIL
   func clk_core ss skew                             0.524   limit <= 0.6    PASS
   func clk_core ff insertion max                    1.339   limit <= 3.5    PASS
   func clk_cfg ss skew                              0.239   limit <= 0.5    PASS
   func clk_host ss skew                             0.204   limit <= 0.5    PASS
   func gate output spread ss                        0.193   limit <= 0.3    PASS
   func clk_core ss stages: trunk 0.662 (budget 0.6), root mux 0.451 (budget 0.8)
   func clk_core ss stages: ungated            gate   -   tree 2.355 (budget 1.8), total 3.469 at avg_mem[4].u_avg_mem.u_macro/clk0
   func clk_core ss stages: u_gate_dop         gate 0.676 (budget 0.5), tree 1.800 (budget 1.3), total 3.589 at ct_mem[1].u_ct_mem.u_macro/clk0
   func clk_core gated share                         0.976   limit >= 0.90   PASS
   10 passed, 1 failed
   shift scan_clk ss skew                            0.577   limit <= 0.5    FAIL
   1 passed, 1 failed

- scan shift: 8 of 8 chains; four-state reset: 2,640 passed; gating: 17 of
  17 on the RTL and on the final netlist
- utilization: 28.1% against 48%, failed, as listed

ct_mem[1]'s clk0 is still the latest clk_core sink. Its chain's third
inverter lay on the macro on the straight line from the hub and slid to the
far face beside the fourth, so the stage before it ran round the macro:
1,913 um of wire, 1,009 um of it on met1 and met2, at 0.61 ns. ct_mem[0]'s
clk0, whose chain kept its spacing, came at 3.256 ns. The next latest sink is
avg_mem[4]'s clk0 at 3.469 ns, and scan_clk's latest sink is the same
corner-turn pin. 77b0830 places each chain along the L-shaped way that
crosses fewer macros.
