Runs
====

Each row is one run of the flow from a clean build directory. Figures at placement rest on the SRAMs' typical
view with a 10% derate, so every slack involving a macro is an estimate. WNS and TNS are the worst clock's, and
cell area is the design area less the macros. `placement-closure.rst` records the last run.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ring, first trial
     - detailed placement, stopped at the reports
     - not reported
     - not reported
     - not reported
     - not run
     - not run
     - 707,834
   * - ring, clock hub
     - detailed placement failed (DPL-0036)
     - not reported
     - not reported
     - not reported
     - not run
     - not run
     - not reported
   * - rows, clock hub
     - detailed placement failed (DPL-0036)
     - not reported
     - not reported
     - not reported
     - not run
     - not run
     - not reported
   * - ring, clock hub, wider legalizer reach
     - placement, global route stopped unfinished
     - -2.28
     - -8.26
     - 0.00 (ideal clocks)
     - not known
     - not run
     - 694,724
   * - rows, clock hub, wider legalizer reach
     - placement, global route stopped unfinished
     - -2.54
     - -1,686.57
     - 0.00 (ideal clocks)
     - not known
     - not run
     - 695,095
   * - ring, current RTL, Q-only scan flops, repair after legalization
     - placement, global route stopped after 25 minutes
     - +0.93
     - 0.00
     - -0.001 (ideal clocks)
     - 84,179 after 5 iterations
     - not run
     - 704,333
   * - ring, RTL of commit 85c2955, from a clean clone after CI
     - global route, five iterations (routability-trial.rst)
     - +1.51
     - 0.00
     - -0.00 (ideal clocks, input paths)
     - 83,159
     - not run
     - 699,372
   * - ring at 40% starting utilization, scratch trial
     - global route, five iterations (routability-trial.rst)
     - +1.00
     - 0.00
     - not reported
     - 42,229
     - not run
     - not reported
