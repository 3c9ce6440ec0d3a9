Rebuild of the release tag v1.0
===============================

Release 1.0 is tag v1.0 (2ed3217). Its figures came from the eleventh pass,
``make signoff`` of 036b504 from a clean clone (runs/eleventh-pass.rst); the
commits from 036b504 to 2ed3217 change only records, documents and the
reasons in signoff/pending. This run rebuilt the tag itself.

What was run
------------

A clean clone of the repository checked out at v1.0, then ``make signoff
THREADS=8 SIGNOFF_ARGS=--record``, from 12:16 to 16:25 UTC (4 h 9 min),
beside trials at 1 to 4 threads and, from 12:55, a second whole build at 7
threads. make ended with status 2, as the eleventh pass did, because the
utilization check fails.

Result
------

.. code-block:: text

   SIGNOFF OPEN limpet (not signed off): 22 passed; open: mutants, routing, drc, lvs, electrical, goals;
     not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: bench_link_cycles=1088 bench_latency_cycles=2232 synth_cells=62623 die_area_um2=3.9225e+06
     core_area_um2=3.8523e+06 cell_area_um2=6.94e+05 wire_length_um=3.6096e+06 power_mw=183.61 period_ns=13.333
     setup_slack_ns=0.87264 hold_slack_ns=0.030771 timed_endpoints=52460 exceptions=15 excepted_endpoints=134
     max_delays_ns=59.999
   func clk_core ss insertion max                    3.591   limit <= 3.5    FAIL
   func clk_core ss skew                             0.586   limit <= 0.6    PASS
   shift scan_clk ss skew                            0.586   limit <= 0.5    FAIL
   starting utilization 28.1% (target 48%)

- The runs/signoff.csv that the run wrote equals the committed one, line
  for line.
- Every verdict and figure line of the log (sign-off's checks and figures,
  the views' checks, the scan shift simulation 8 of 8 chains, the reset
  simulation 2,640 passed, the gating simulation 17 of 17 on the RTL and on
  the final netlist, both clock reports and the utilization check) equals
  the eleventh pass's, apart from the text of the pending mutants row, which
  the commits after 036b504 rewrote.
- The final netlist (6_final.v) has the same MD5 sum as the eleventh pass's.
  The two GDS files differ as bytes; their geometry was not compared.
- ``signoff run --release`` was not run on this build; the release run of
  the eleventh pass stands (SIGNOFF FAIL, 23 passed, the same six checks).

So a clean clone of v1.0 rebuilds to the result that the README of v1.0
states.
