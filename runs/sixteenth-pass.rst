Sixteenth pass
==============

The first layout of the RTL mended at 5d97b63 (reset synchronizer, AXI
handshake gating, busy at LAGS = 32, the FIFO's reopening after a core
reset). ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` from a clean clone
of 5d97b63 started at 17:12 UTC. Its global-route stage stopped making
progress (below), so the run was stopped at 18:14, the clone was brought to
36e88f7 and ``make signoff`` was started again in it. The stages up to the
tree and shift stages kept their results, since their inputs' hashes did not
change, and the run went on from global route with ce7d188's three antenna
passes. Before its sign-off step the clone was brought to 8ce7851, which
changes only the bench and its documents, so sign-off ran the twelve bench
runs of 8ce7851 on the layout of 36e88f7.

Global route
------------

Global route and its repair ended with no overflow. The antenna repair
found 990, 69, 18, 14 and 32 nets over the ratio on the route's estimate in
its five passes, and the reroute after the fifth pass's 115 diodes had not
ended 40 minutes later (one thread busy in FastRoute's maze route). The
stage now makes three passes (ce7d188) and ended at 14.

Detailed route and ECO
----------------------

.. list-table::
   :header-rows: 1

   * - router
     - fifteenth pass (77b0830)
     - sixteenth pass (36e88f7)
   * - first detailed route
     - 41
     - 86
   * - antenna round
     - 43
     - 169 (174 diodes)
   * - ECO round 1 / round 2
     - 2 / 2
     - 237 / 5
   * - jogs moved by the final stage
     - 2
     - 2
   * - left in the layout
     - none
     - 3 met1 shorts to the cell rails
   * - detailed route, ECO stage (wall time)
     - 32 min, 16 min at 14 threads
     - 72 min, 74 min at 12 threads

80 of the antenna round's 169 violations were met4 spacing between the
corner-turn macros' read data wires and the macro, at their pins. 32 of
ct_mem[0]'s write data flops were placed at x 1,500 to 1,600 um, beside the
Doppler logic that feeds them and about 1,100 um east of their macro on the
west edge. On the routed database the ECO stage found 463 slew and 21
capacitance misses (4.04 ns worst, on those write data nets) and setup
at -0.229 ns, against 118 slew misses and +0.885 ns in the fifteenth pass.
Its first round sized 31 drivers and added 76 buffers, and after its second
the block had 0 slew misses and setup +0.869 ns.

The ECO stage's second route left five violations: the two din0[24] jogs
that the final stage moves, and three met1 wires shorted to VPWR or VGND
among the cells below the south-west corner of ct_mem[1] (at 1,809.2
554.9, 1,809.9 552.2 and 1,831.0 514.1 um). A trial (554cc61) had the final
stage take the wires off those three nets and route them again. The router
drew the same three shorts, five violations before and after, so the step
was removed again (e55adaf). In a second trial, by hand in a session of its own on the
ECO stage's database, the 110 nets with a pin on any cell within 8 um of
the shorts lost their wires and were routed again. The router went from 919
to 544, 418 and 410 violations in four iterations, and then stopped with
DRT-1231, no access point for the RESET_B pin of
u_dop.frame_unfilled[9]. Neither trial cleared the shorts.

Sign-off
--------

.. code-block:: text

   FAIL  crossings    7 of 10 items passed, 120 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_out.fifo_open (clk_core) to
             u_out.u_fifo.u_core_ready_sync.stage_first (clk_host)
           fail reset/rst_core_n: rst_cfg_n to u_rst_cfg.async_first: stage 1 of 2 (u_rst_cfg.async_first)
             must feed one flip-flop of its own clock and nothing else, and feeds u_rst_cfg.async_second,
             u_rst_cfg.sync_second, ...
           fail synchroniser/u_out.u_fifo.u_write_sync.data_in: u_out.u_fifo.core_ready: matches no crossing
   FAIL  routing      4 of 6 items passed, 475 s
           fail shorts: 3 shorts: VPWR to net19081 on met1 at 1809.180 554.880 um, VGND to _047816_ on met1
             at 1831.030 514.080 um, VGND to _035751_ on met1 at 1809.905 552.160 um
   FAIL  lvs          10 of 11 items passed, 757 s
           fail shorts: 2 shorts: VPWR ... with net19081 ..., VGND ... with _035751_ ...
   PASS  drc          3 of 3 items passed, 1212 s
   PASS  gatesim      24 of 24 items passed
   PASS  slack        48 of 48 items passed
   figures: synth_cells=63263 die_area_um2=3.9241e+06 cell_area_um2=6.9685e+05 power_mw=183.68
     setup_slack_ns=0.86857 hold_slack_ns=0.053542
   SIGNOFF FAIL limpet (not signed off): 24 passed; failed: crossings, routing, lvs; open: goals

The two crossing faults came with 5d97b63. Its clocked reset output
sampled async_first, so each first stage fed two flops, and its FIFO ready
and open flags rise together, so synthesis kept one flop for both and the
crossing entry named a flop that no longer existed. 2c0683f gives the
clocked output a first stage of its own and names the merged flop. On a
build of 2c0683f placed and stitched (4_scan.odb, with sign-off's
configuration pointed at it), crossings passed 10 of 10, structure 7 of 7
and equivalence 6 of 6, and the early run passed. 2c0683f has not been
routed. The routing and LVS misses are the three rail shorts. The kit's DRC
deck passed.

The synthesized netlist of 36e88f7 has 63,263 cells and made the core one
site wider (2,288.96 um), so the grid's feed points moved 0.92 um and the
power sources check before sign-off failed. 2c0683f's floorplan is the
committed one again.

Own scripts
-----------

.. code-block:: text

   func clk_core ss insertion max                    3.460   limit <= 3.5    PASS
   func clk_core ss skew                             0.452   limit <= 0.6    PASS
   func clk_cfg ss skew                              0.377   limit <= 0.5    PASS
   func clk_host ss skew                             0.052   limit <= 0.5    PASS
   func gate output spread ss                        0.215   limit <= 0.3    PASS
   func clk_core gated share                         0.976   limit >= 0.90   PASS
   11 passed, 0 failed
   shift scan_clk ss skew                            0.452   limit <= 0.5    PASS
   2 passed, 0 failed
   mode func: 204 pins, worst 0.731 ns at avg_mem[2].u_avg_mem.u_macro/addr1[1], 30 over 0.500 ns
   FAIL: macro address or mask slew over 0.5 ns
   mode shift: 204 pins, worst 0.731 ns at avg_mem[2].u_avg_mem.u_macro/addr1[1], 30 over 0.500 ns
   starting utilization 28.1% (target 48%)

- scan shift: 8 of 8 chains; four-state reset: 2,640 passed; gating: 17 of
  17 on the RTL and on the final netlist
- macro pin slew on sign-off's extraction (tests/macro_slew, its first run):
  worst 0.731 ns in both modes, 30 of the 204 address and mask pins over
  0.5 ns, each macro's worst from 0.311 ns (avg_mem[0]) to 0.731 ns
  (avg_mem[2]). The SDC's limit of 0.75 ns holds, which sign-off checks.
- utilization: 28.1% against 48%, as listed under the outline goal

The hand-off views were written and their checks passed. ``signoff
--release`` was not run.
