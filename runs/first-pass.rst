First pass to GDS and sign-off
==============================

The first routed GDS of the full-size design, and the first whole
``signoff run`` on it, in both modes. The route is not clean, so this run
records where the design stands and what is left; it signs nothing off.

How the database was built
--------------------------

- Netlist: the frozen RTL of c58ef62 at LAGS = 16, synthesized by the flow
  at 727c6a6 (62,623 cells, 8,990 flops) and copied into this build.
- Floorplan to global route: the flow of c1d1bd3 (band 6 of
  routability-trial.rst), 8 threads. Global route ended with no overflow;
  after repair, setup +0.24 ns and hold -0.05 ns on route estimates.
- Detailed route: not the flow's stage as committed. The stage with its
  limit of 64 iterations still had 760 violations after ten iterations
  (routability-trial.rst, Detailed routing of band 6), so a scratch copy of
  it ran four iterations at 15 threads and reported antennas without
  repairing them. It left 3,081 violations.
- ECO stage: not run (it was written in this pass, 589e6ce and 471244e).
  Only its first part, extraction and the miss counts, ran on this routed
  database afterwards, in a scratch copy that stops before the repair, at 2
  threads: worst setup +0.428 ns and hold -0.022 ns with both corners in one
  session, and 4,826 slew and capacitance misses against the SDC's limits.
  The repair and the reroute of touched nets have not run.
- Fill, final database and netlist: flow/final.tcl of 589e6ce; the wire
  report at its end failed after the database, DEF and netlists were
  written, and was then removed from the script. GDS: ``make gds``. Hand-off
  views: flow/views.tcl, one corner a session.
- Sign-off: ``signoff run -j 12 signoff/limpet.toml --record`` on that GDS
  and database.

Verdict
-------

``SIGNOFF FAIL limpet (not signed off): 21 passed; failed: routing, antenna,
drc, lvs, slack, clocks, electrical; open: mutants; not applicable: frozen,
rebuilt, levels, faults, record``. The run took 38 minutes at 12 cores; DRC
was the longest check (2,262 s). Its figures are in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - main figure or first miss
   * - rebuilt
     - N/A
     - no [[rebuilt]] view is listed
   * - lock
     - PASS
     - 2 of 2 items passed
   * - frozen
     - N/A
     - the configuration freezes nothing
   * - design
     - PASS
     - 14 of 14 items passed
   * - size
     - PASS
     - 2 of 2 items passed
   * - bench
     - PASS
     - 17 of 17 items passed
   * - structure
     - PASS
     - 7 of 7 items passed
   * - coverage
     - PASS
     - lines 99.1%, branches 98.2%
   * - grid
     - PASS
     - 7 of 7 items passed
   * - macros
     - PASS
     - 11 of 11 items passed
   * - equiv
     - PASS
     - 6 of 6 items passed
   * - antenna
     - FAIL
     - 96 nets over the ratio, up to 1,067 against 400
   * - placement
     - PASS
     - 4 of 4 items passed
   * - crossings
     - PASS
     - 10 of 10 items passed
   * - parasitics
     - PASS
     - 3 of 3 items passed
   * - electrical
     - FAIL
     - 6,448 pins over 0.75 ns slew at ss (7.6 ns on scan_mode); capacitance over on scan-out gates and 15 macro pins
   * - slack
     - FAIL
     - shift removal from rst_host_n: -0.798 ns at ss, -0.403 at tt, -0.254 at ff
   * - corners
     - PASS
     - 12 of 12 items passed
   * - gatesim
     - PASS
     - 22 of 22 runs on the synthesized and final netlists
   * - exceptions
     - PASS
     - 3 of 3 items passed
   * - clocks
     - FAIL
     - 323 of 8,992 clock pins over 150 ps at tt (195.65 ps)
   * - constrained
     - PASS
     - 19 of 19 items passed
   * - sdc
     - PASS
     - 23 of 23 items passed
   * - mutants
     - OPEN
     - 25 of 30 caught, the bar is 26; control logic 18 of 20 (listed)
   * - routing
     - FAIL
     - 3,081 router violations in the flow's count, 2,898 in sign-off's; 488 shorts
   * - power
     - PASS
     - 175.0 mW on the workload, 100.7 mW of it the macros' stated power
   * - ir
     - PASS
     - 0.52% (9.3 mV) static drop
   * - rtl
     - PASS
     - 6 of 6 items passed
   * - lvs
     - FAIL
     - 163 shorts between nets
   * - drc
     - FAIL
     - 755 DRC violations: 564 m1.2, 91 m2.2, 57 m4.2, 13 m3.2 and 30 others
   * - levels
     - N/A
     - no macro is a hardened block with a gds and no netlist
   * - goals
     - PASS
     - 1 of 1 items passed
   * - faults
     - N/A
     - no [[fault]] is listed for this run
   * - record
     - N/A
     - 15 figures were written to runs/signoff.csv

Timing with extracted parasitics
--------------------------------

Worst slack of the reported paths (timing/MODE/CORNER/setup.rpt and
hold.rpt, every group):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, recovery (ns)
     - hold, removal (ns)
   * - func
     - ss_100C_1v60
     - +0.207
     - +0.316
   * - func
     - tt_025C_1v80
     - +3.466
     - +0.093
   * - func
     - ff_n40C_1v95
     - +4.399
     - +0.036
   * - shift
     - ss_100C_1v60
     - +3.635
     - -0.798
   * - shift
     - tt_025C_1v80
     - +5.067
     - -0.403
   * - shift
     - ff_n40C_1v95
     - +5.696
     - -0.254

Every shift miss is removal from rst_host_n, to the clk_host reset
synchronizer and the FIFO's host-side flops (15 endpoints at ss, 9 at tt and
ff): in shift mode the tester drives the resets on scan_clk, and scan_clk
reaches those flops about 4 ns after the port.

Electrical: at ss 6,448 pins are over the 0.75 ns slew limit. The worst
(7.6 ns) are on the scan_mode net, which no port buffer drives: the port is
held by case analysis in the flow's SDC, so the placer's port buffering
passed it over, and it fans out to the reset bypass and clock muxes, the
scan-out gates and 27 antenna diodes. The scan-out gates then drive the
south-edge pins unbuffered (up to 412 fF). Most of the rest are 0.75 to
1.1 ns on scan-enable fan-out and long data nets, where the routed wires
are longer than global route's estimate and no repair has run since.

Antenna: 96 nets break the ratio, up to 1,067 against 400, since the
diodes of the flow's post-route round were not added in the scratch route.

Routing: 3,081 router violations, most of them met1 shorts and spacing in
one spot of dense logic near (1,100, 1,070) um, and 237 met4 spacing
violations at the pins on the side faces of the two turned corner-turn
macros.

Our own checks on the routed database
-------------------------------------

Run on the same database and views (flow/clock_report.tcl with the views'
SPEF, tests/scan_shift/run.sh on 6_final.v, tests/utilization/check.tcl):

.. code-block:: text

    func clk_core ss insertion       8100 sinks, min 3.215 mean 3.446 max 3.867
    func clk_core ss insertion max        3.867   limit <= 3.5    FAIL
    func clk_core ss skew                 0.652   limit <= 0.6    FAIL
    func clk_core ff insertion max        1.745   limit <= 3.5    PASS
    func clk_core ff skew                 0.462   limit <= 0.6    PASS
    func clk_cfg ss skew                  0.204   limit <= 0.5    PASS
    func clk_cfg ff skew                  0.122   limit <= 0.5    PASS
    func clk_host ss skew                 0.047   limit <= 0.5    PASS
    func clk_host ff skew                 0.026   limit <= 0.5    PASS
    func gate output spread ss            0.120   limit <= 0.3    PASS
    func gate output spread ff            0.049   limit <= 0.3    PASS
    func clk_core gated share             0.976   limit >= 0.90   PASS
    shift scan_clk ss insertion      9012 sinks, min 3.714 mean 3.982 max 4.413
    shift scan_clk ss skew                0.700   limit <= 0.5    FAIL
    shift scan_clk ff skew                0.473   limit <= 0.5    PASS

    scan shift: 8 passed, 0 failed (seven chains of 992 flops, one of 990)

    core 2288.04 x 1683.68 um, 3852327 um2, ratio 1.36
    die 2307.36 x 1700.00 um, 3922512 um2
    starting utilization 28.1% (target 48%)    FAIL

The clock report reads the slow corner with OCV and the fast corner, each
with the extracted SPEF of its view.
