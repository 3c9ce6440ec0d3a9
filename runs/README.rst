Runs
====

Each row is one run of the flow from a clean build directory. Figures at placement rest on the SRAMs' typical
view with a 10% derate, so every slack involving a macro is an estimate.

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
     - placement, global route running
     - -2.28
     - -8.26
     - 0.00 (ideal clocks)
     - pending
     - not run
     - 694,724
   * - rows, clock hub, wider legalizer reach
     - placement, global route running
     - -2.54
     - -1,686.57
     - 0.00 (ideal clocks)
     - pending
     - not run
     - 695,095
