Twelfth pass
============

``make signoff THREADS=7 SIGNOFF_ARGS=--record`` of 593d7b1 from a clean
clone, from 12:55 to 18:26 UTC (5 h 31 min), beside the rebuild of tag v1.0
at 8 threads until 16:25 and short trials. 593d7b1 differs from the
eleventh pass's flow (036b504) in one clock tree rule: the ungated SRAM
root splits to one load a copy (runs/memory-root-trial.rst); sign-off also
runs the schedule bench as a second bench (c8c1f7f). The scan database
equals the eleventh pass's byte for byte, and the tree stage equals trial A
of runs/memory-root-trial.rst.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL limpet (not signed off): 23 passed; failed: electrical; open: routing, drc, lvs, goals;
     not applicable: lock, frozen, rebuilt, levels, faults, record
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row limpet:electrical: remove the row
   PASS  mutants      2 of 2 items passed
   figures: ... die_area_um2=3.9225e+06 core_area_um2=3.8523e+06 cell_area_um2=6.9415e+05
     wire_length_um=3.6065e+06 power_mw=183.59 period_ns=13.333 setup_slack_ns=0.94397 hold_slack_ns=0.05761
     timed_endpoints=52473 exceptions=15 excepted_endpoints=160

Electrical passes on every item: no slew, capacitance or fanout miss in
either mode at any corner. The only failed item is that the pending row
for it fails nothing; the row is removed after this run, so the same
build now reads SIGNOFF OPEN with 24 checks passed (not rerun).

Open: routing (4 met4 spacing misses at ct_mem[0]'s read_data[16] and
read_data[17] on its east face, 2 met4 shorts by rule and 2 shorts of the
din0[24] nets onto the unconnected dout0[9] pins), drc (4 m4.1 at those
shorts), lvs (the 2 shorts) and the outline goal (3,922,512 um2).

Router: 63 violations after the first route, 172 after the antenna round,
18 after the ECO stage's first round and 10 after its second (eleventh
pass: 61, 168, 16, 4).

Own scripts
-----------

.. code-block:: text

   func clk_core ss insertion                   8100 sinks, min 3.044 mean 3.173 max 3.440
   func clk_core ss insertion max                    3.440   limit <= 3.5    PASS
   func clk_core ss skew                             0.396   limit <= 0.6    PASS
   func clk_core ff insertion max                    1.305   limit <= 3.5    PASS
   func clk_cfg ss skew                              0.253   limit <= 0.5    PASS
   func clk_host ss skew                             0.208   limit <= 0.5    PASS
   func gate output spread ss                        0.177   limit <= 0.3    PASS
   func clk_core ss stages: trunk 0.644 (budget 0.6), root mux 0.451 (budget 0.8)
   func clk_core ss stages: ungated            gate   -   tree 2.345 (budget 1.8), total 3.440 at avg_mem[0].u_avg_mem.u_macro/clk1
   func clk_core ss stages: u_gate_cal         gate 0.613 (budget 0.5), tree 1.719 (budget 1.3), total 3.428 at u_cal.entry[21].next[24]$_DFFE_PP_/CLK
   func clk_core gated share                         0.976   limit >= 0.90   PASS
   11 passed, 0 failed
   shift scan_clk ss skew                            0.433   limit <= 0.5    PASS
   shift scan_clk ff skew                            0.176   limit <= 0.5    PASS
   2 passed, 0 failed

- scan shift: 8 of 8 chains; four-state reset: 2,640 passed; gating: 17 of
  17 on the RTL and on the final netlist; clock reports: 11 of 11 (func) and
  2 of 2 (shift)
- utilization: 28.1% against 48%, failed, as listed

The clock report's stage lines still show every stage but the root mux
over its budget; the sums now end within 3.5 ns. The eleventh pass's
3.591 ns sat behind a balance pad of the ungated SRAM tree, whose level-1
nets now carry half the load, so the ECO stage found one clk_core sink at
or after 3.45 ns instead of 131.
