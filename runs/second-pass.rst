Second pass: make signoff to detailed route
===========================================

The full-size design built from a clean clone by ``make signoff`` with the
flow as committed, to find out where the flow's own stages leave the
design and how long each takes. The build reached the end of the first
detailed route; the post-route antenna round was running when the build
was stopped, so there is no second GDS and no second sign-off run. Every
figure of sign-off in the README still comes from the first pass.

How the build ran
-----------------

- Commit 76d16ae, ``make signoff THREADS=12 ECO=skip
  SIGNOFF_ARGS=--record`` in a clean clone with its own build folder, on
  the frozen RTL of c58ef62 at LAGS = 16 (62,623 cells, 8,990 flops).
- make was started at 51872a5 and restarted on later commits (2026f70,
  f48a174, 0c42954, 13a45e8, 76d16ae), each time after a stage failed or had
  to change. A stage reruns only when the hash of its inputs changed, so
  every result in the build folder comes from the scripts of 76d16ae:
  synthesis to the shift-mode hold repair from the make started at f48a174
  (their inputs unchanged since), global route onwards from the make
  started at 76d16ae.
- ECO=skip would have passed the routed database on to fill unchanged, so
  that the build reaches sign-off in a working day.

What changed since the first pass
---------------------------------

- Detailed placement keeps the site of padding right of each cell that
  global placement reserves, since the first route's met1 violations sat in
  the densest logic. Cells the legalizer may not move get none, because the
  hub's cells abut by design and the placement check failed on them
  (DPL-0011).
- Electrical repair lifts the case analysis on scan_mode and scan_en while
  it runs, because repair_design passes nets the timer holds constant. The
  first pass left scan_mode unbuffered (7.6 ns) and the scan-out gates
  driving the south pins unrepaired (412 fF).
- A new stage after the tree repairs hold and removal in shift mode with the
  shift SDC alone. On this build it found 15 endpoints, the worst the
  removal from rst_host_n at -0.809 ns, and one buffer brought the worst
  shift-mode hold and removal slack to +0.05 ns (placement estimates,
  5_shift/hold.rpt). A hold margin of 0.2 ns, tried first on the first
  pass's tree, put 1,064 buffers on shift paths that were already met.
- Global route no longer repairs. With incremental routing, every net that
  repair_design changed re-ran the router's congestion iterations: without
  -allow_congestion the first attempt stopped on GRT-0232, and with it the
  first pass of repair_design had not ended after 25 minutes. Adjustments
  of 0.6, 0.45, 0.2 and 0.15, tried on the first placement so that met1
  would keep more tracks for pin access, ended with 2,931 overflows after
  50 iterations, so they stay at 0.45, 0.35, 0.1 and 0.1.
- Detailed route stops after 12 iterations.
- The ECO stage extracts in a session of its own. Run on the first pass's
  routed database, in-session extraction had joined the open pieces of the
  unfinished route with diagonal segments, and the ECO's detailed route then
  stopped on 84 nets (DRT-1010). With the SPEF of a separate extraction, the
  same trial repaired 550 slew and 23 capacitance misses and 11 hold
  endpoints and went on routing; it was stopped in its first iteration,
  which was rerouting most of the block (37,950 violations at 90%, after
  50 minutes at 4 threads).

Results
-------

Placement and the tree: setup +2.02 ns at placement, the scan chains as
before (seven of 992 flops, one of 990 with two lockup latches, a scan_en
tree of 299 buffers in four levels).

Global route ended with no overflow after 21 congestion iterations (met1
46%, met2 49%, met3 44% and met4 30% of capacity). On route estimates,
without repair there, the worst setup slack is -0.14 ns at ss, on one
endpoint (u_cal.unit[0].u_cmul.data_sum_q[18]), and hold is met. The
antenna repair there added 22 diodes and left none. The design area less
the macros is 650,171 um2.

Detailed route (12 threads, 2 h 38 min) ended its iterations with 358
violations, against 3,081 for the first pass's four iterations and 760 for
the flow's earlier attempt after ten:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - minutes
   * - 0
     - 40,967
     - 11.2
   * - 1 to 3
     - 21,756, 19,978, 4,827
     - 10.6, 10.6, 11.5
   * - 4 to 8
     - 1,912, 1,067, 822, 695, 610
     - 5.6, 3.2, 4.3, 4.0, 5.7
   * - 9 to 12
     - 486, 402, 361, 358
     - 9.3, 24.5, 21.2, 36.1

Of the 358, 219 are at the two turned corner-turn macros (101 met4 spacing
and shorts at each, 17 on met3), on both side faces: the macros' met4 read
and write pins face sideways once the macro is turned, and the router
reaches them across the macro's own met4 blockage. 68 more sit in one
50 um bin of dense logic near (950, 1,000) um, and the rest are spread
thin. The met1 shorts of the first pass's dense spot near (1,100, 1,070) um
are gone (71 met1 violations in all, against 2,425).

Post-route antennas: 117 nets (126 pins) broke the ratio after the first
route, and the repair inserted 800 diodes and found none left. The
router's second call started again from 8,223 violations and was at 1,147
after seven iterations (24 minutes) when the build was stopped, so the
antenna round costs most of a second detailed route.

Open
----

- The turned corner-turn macros' pins bind the route. Detailed routing will
  not end clean until they are reached from outside their blockage: we will
  compare pin access with the macros upright against the band's height.
- The late iterations slow to 20 to 36 minutes while removing a few
  violations each, so the iteration limit sets the route's time, and the
  post-route antenna round repeats it. The antenna round needs a limit of
  its own.
- The ECO stage, the fill, the GDS, the views, sign-off and our own checks
  did not run on this build.
