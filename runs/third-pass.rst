Third pass: make signoff end to end
===================================

The first ``make signoff`` of the full-size design that ran from a clean
checkout through every stage to the GDS, the hand-off views, a whole
``signoff run`` in both modes and our own scripts. Its GDS and sign-off run
replace the first pass's scratch route as the design's reference point. It
signs nothing off.

How the build ran
-----------------

- Commit 8276a9d, ``make signoff THREADS=12 ECO=skip`` in a clean clone with
  its own build folder, one make from start to end, on the frozen RTL of
  c58ef62 at LAGS = 16 (62,623 cells, 8,990 flops).
- ECO=skip passed the routed database on to fill unchanged, so the build
  reached sign-off in one working day.
- Wall time at 12 threads: synthesis to placement 17 minutes, scan and the
  tree 6, global route 8, the first detailed route 76 (iterations 0 to 9),
  the antenna round with the second route 28, fill, GDS and views 5, and
  ``signoff run`` 40 (DRC the longest check, 2,086 s). Our own scripts
  took a few minutes more.
- make ended with status 1, because sign-off failed and the utilization
  check failed, as expected.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - tree (placement estimates)
     - setup +1.90 ns, hold +0.10 ns
   * - shift-mode hold and removal (placement estimates)
     - +0.05 ns after repair
   * - global route
     - no overflow; setup -0.22 ns and TNS -0.32 ns on 3 endpoints, hold
       +0.05 ns (route estimates); 5,304 diodes and 271 jumpers from the
       antenna repair, none left; design area 2,750,997 um2 with the macros
   * - first detailed route
     - 41,782 violations after iteration 0, 4,619 after 3, 803 after 7,
       448 after 9
   * - antennas after routing
     - 98 nets (111 pins) over the ratio; one repair pass inserted 760
       diodes
   * - second detailed route
     - 7,136 after iteration 0, 1,444 after 6
   * - sign-off antenna check
     - 5 nets left

The antenna round costs more than it gains. It left 5 of 98 nets over the
ratio, but the router's second call starts again from its first iteration
over the whole block, and six iterations took the route from 448 to 1,444
violations. Of the 1,444, 620 are at the two turned corner-turn macros
(met4 spacing and shorts at their side-face pins, and met3), and 673 lie
in the dense logic between (1,000, 1,000) and (1,150, 1,100) um, against
159 in all outside the macros after the first route. Sign-off's routing
check, which checks the final database again, finds 948: 308 at the
macros and 537 in that logic. Most of the 760
diodes went beside the corner-turn macros' lower ends, not into that
logic.

Verdict
-------

``SIGNOFF FAIL limpet (not signed off): 20 passed; failed: clocks, record;
open: mutants, routing, antenna, drc, lvs, slack, electrical; not
applicable: lock, frozen, rebuilt, levels, faults``. The clocks check
failed only on the pending row limpet:clocks, under which nothing fails
any more, and the row was removed. The record check failed because the
figures moved from the first pass. ``signoff run --record`` on the same
build, with that row removed, then renewed runs/signoff.csv and gave
``SIGNOFF OPEN limpet (not signed off): 21 passed; open: mutants, routing,
antenna, drc, lvs, slack, electrical``, with the same figures.

.. list-table::
   :header-rows: 1

   * - check
     - first pass
     - third pass
   * - setup, func, ss
     - +0.207 ns
     - -0.488 ns, 7 of 21,600 endpoints, TNS -1.494 ns
   * - hold, ff, both modes
     - +0.036 ns
     - +0.089 ns
   * - removal, shift, ss
     - -0.798 ns (rst_host_n)
     - +0.574 ns
   * - clock slew at tt
     - 323 pins over 150 ps
     - none (145.08 ps worst)
   * - slew over 0.75 ns at ss
     - 6,448 pins
     - 10,145 pins (969 at tt, 249 at ff)
   * - capacitance over limit at ss
     - not recorded
     - 106 pins
   * - antenna
     - 96 nets
     - 5 nets
   * - router violations (router's report / sign-off's routing check)
     - 3,081 / 2,898, with 488 shorts
     - 1,444 / 948, with 196 shorts
   * - DRC, kit deck
     - 755
     - 172 (87 m1.2, 46 m4.2, 31 m2.2, 4 m3.2, 3 m1.7, 1 ct.2)
   * - LVS shorts
     - 163
     - 29
   * - static IR drop
     - 0.52%
     - 0.536% (9.65 mV)
   * - power, workload at tt
     - 175 mW
     - 176.4 mW
   * - mutants
     - 25 of 30
     - 25 of 30

Lines from the reports::

    fail setup/func/ss_100C_1v60: -0.48821 ns (at least 0), u_corr.chip_window[11]$_DFF_P_/Q
        to u_corr.lane[7].part[0].half_sum[0][8]$_DFF_P_/D; 7 of 21600 endpoints miss, by 1.494 ns in all
    fail slew/func/ss_100C_1v60: 10145 pins over; worst u_corr.pair_plus[1][7]$_DFF_P_/SCD 3.65 ns
    fail capacitance/func/ss_100C_1v60: 106 pins over; worst
        u_corr.lane[9].part[0].half_sum[0][8]$_DFF_P_/Q 457.1 fF (at most 194.1)
    fail rule/m4.2: 46 of 'm4.2 : min. m4 spacing : 0.3um' at (1846.08, 991.26) in limpet, ...
    fail shorts: 29 shorts: net13482 [_053345_/B (1005.79, 1064.88)] with net12334 ...

The worst setup path shows the cause of both the setup and the slew misses.
An inv_2 drives 182.9 fF at 1.31 ns of slew and a buf_4 drives 307.8 fF at
1.33 ns: every repair before global route sized these drivers for much
less wire than the route made.

Our own scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - first pass
     - third pass
   * - scan shift, final netlist
     - 8 of 8 chains
     - 8 of 8 chains (7 of 992 flops, 1 of 990)
   * - four-state reset
     - pass
     - 2,640 passed, 0 failed
   * - gating simulation
     - pass
     - 14 of 14
   * - clk_core insertion at ss, max
     - 3.867 ns
     - 3.521 ns (limit 3.5 ns)
   * - clk_core skew at ss
     - 0.652 ns
     - 0.494 ns
   * - clk_cfg / clk_host skew at ss
     - 0.204 / 0.047 ns
     - 0.313 / 0.047 ns
   * - scan_clk skew at ss, shift
     - 0.700 ns
     - 0.494 ns
   * - gate-output spread at ss / ff
     - 0.120 ns
     - 0.200 / 0.090 ns
   * - gated share of clk_core flops
     - 97.6%
     - 97.6% (7,889 of 8,080)
   * - starting utilization
     - 28.1%
     - 28.1% (target 48%)

The reworked tree (c7ab88b) brought every skew under its limit and the
clock slew under 150 ps. clk_core insertion at ss is 0.021 ns over its
limit, at min 3.027, mean 3.227 and max 3.521 ns over 8,100 sinks.

Wire capacitance before global route
------------------------------------

On the final database we compared each net's wire capacitance from the
placement estimate (set_wire_rc with met2's values) with the extracted
SPEF at ss, over 69,656 nets, and with the global-route estimate of the same
build:

.. list-table::
   :header-rows: 1

   * - estimate
     - total wire capacitance
     - against extraction
   * - placement, met2
     - 404.4 pF
     - 0.59
   * - global route
     - 737.2 pF
     - 1.08
   * - extracted SPEF, ss
     - 682.7 pF
     - 1

The ratio of extraction to the placement estimate lies between 1.43 and
1.88 in every class of pin count, so it is not the long nets alone. Every
repair before global route saw about 59% of the real wire load, which
explains the slew and capacitance misses and the setup miss above.
Commit 44b23c5 scales the signal wire capacitance before global route by
1.69. With it, the placement estimate on this build's global-route
database puts the worst endpoint (u_cal.unit[0].u_cmul.data_sum_q[18]) at
-0.42 ns, where the unscaled estimate gave +1.76 ns and global route -0.22
ns. No build has run with the scale yet.

Pin access at the turned corner-turn macros
--------------------------------------------

A routing case of one turned sky130_sram_2kbyte_1rw1r_32x512_8 with the
band's track and strap phase, a gate on each of its 123 signal pins and
the block's routing settings (3 threads) gave the same misses: after
iteration 12, 200 violations, all at the two long faces (160 met4 spacing,
22 met4 shorts, 18 on met3). Pin access found no via access on the macro,
since the only via up from a met4 pin is via4, above the top routing layer.
Every side pin was reached from a met4 half track 0.42 um inside the face,
and from there a via3 comes within 0.01 um of the macro's met3 blockage
(0.62 um inside), or met4 runs along the face.

.. list-table::
   :header-rows: 1

   * - change to the case (after iteration 5)
     - violations at the macro
   * - none
     - 216
   * - via in pin, met3 to met4
     - 216
   * - met4 blockage 0.6 um outside both faces
     - 556 after iteration 2, stopped
   * - macro 0.31 um up (a met3 track through every pin)
     - 140
   * - macro 0.16 um across (a met4 half track 0.12 um inside each face)
     - 51
   * - both moves (needs the met5 straps moved too)
     - 30

Every pin stayed connected in the runs that a shape-touch check of the
routed case examined; that check is not a sign-off check.
Commit 576929a puts the block's turned macros on the half-track phase (0.30
um across each, away from its core edge); the floorplan and placement
checks pass on it. The upward move would shift the met5 straps with the
macros, and global routing at that phase is untested, so it waits. The
same case showed that global placement sees every pin of a turned macro
133.28 um off (half the difference of its sides, to the right and down):
in this build the cells on the corner-turn macros' two-pin nets sit a
median 131 um below their pins after global placement. We have no fix for
that in the flow.

The two fixes at global route
-----------------------------

A build of 44b23c5 (both fixes) from a clean clone ran to global route at 3
threads, to judge them there before a full build:

.. list-table::
   :header-rows: 1

   * - figure
     - third pass (8276a9d)
     - 44b23c5
   * - buffers from electrical repair at placement
     - 602 in 359 nets
     - 1,172 in 608 nets
   * - setup at the tree (placement estimates)
     - +1.90 ns
     - +0.54 ns
   * - setup at global route (route estimates)
     - -0.22 ns, 3 endpoints
     - +0.52 ns
   * - hold at global route, ff
     - +0.05 ns
     - +0.06 ns
   * - overflow; met1 / met2 / met3 / met4 usage
     - 0; 46.5 / 50.2 / 45.0 / 30.4%
     - 0; 47.4 / 50.6 / 45.2 / 30.0%
   * - design area with the macros
     - 2,750,997 um2
     - 2,800,925 um2
   * - diodes from the antenna repair at global route
     - 5,304
     - 3,842
   * - clk_core latency, max rise / fall, global-route estimate
     - 3.49 / 3.50 ns
     - 3.72 / 3.88 ns

Setup is met at global route, where the third pass missed. The clock tree
came out slower. About 0.2 ns of the rise in the tree stage's latency
report is the estimate itself: the scale also reaches the clock mux's
output nets, which the estimator times as signal nets. On the third pass's
tree database the scaled estimate reads 3.39 ns where the unscaled one read
3.22 ns. The rest is a real change. The Doppler tree's latest sink
(u_dop.capture[0]) sits behind one more buffer level than the third pass's
latest sink, which is in the calibration tree. The routed insertion delay,
0.021 ns over its limit in the third pass, is therefore likely to rise
unless the tree stage is changed. We have not changed it yet.

The same build then ran the flow's detailed route at 14 threads. Its first
route took 44 minutes to iteration 9, against 76 minutes at 12 threads in
the third pass. The log counts by iteration (Recheck rows left out):

.. list-table::
   :header-rows: 1

   * - iteration
     - third pass: all / met4 / met3
     - 44b23c5: all / met4 / met3
   * - 0
     - 33,393 / 634 / 5,555
     - 33,917 / 420 / 5,893
   * - 3
     - 4,619 / 282 / 181
     - 4,718 / 81 / 165
   * - 5
     - 1,472 / 263 / 65
     - 545 / 69 / 0
   * - 9, end of the first route
     - 448 / 240 / 49
     - 95 / 68 / 0

The router's report at the end of that route puts 68 of the 95 at the
turned macros (60 met4 spacing and 8 met4 shorts, 28 and 4 at ct_mem[0],
32 and 4 at ct_mem[1]). The other 27 are met1, 23 of them in one 50 um bin
near (1,050, 950) um. The macros' move onto the half-track phase removed
about 70% of the met4 violations at their faces and all of those on met3,
as the single-macro case predicted. After this route, 108 nets (113 pins)
broke the antenna ratio, and the repair inserted 879 diodes. The second
route started again from 5,700 and ended at 412 after six iterations,
against 1,444 in the third pass, with 7 antenna nets left. Of the 412, 139
are met4 at the turned macros and about 270 are met1 and met2 in the dense
logic between (1,000, 950) and (1,150, 1,100) um. The build was made to the
end of the detailed-route stage only.

What was not run
----------------

- The ECO stage (ECO=skip). No repair of any kind ran after global route.
- The corner-turn macros' move and the wire capacitance scale were found
  after this build. Their build was made to the end of the detailed-route
  stage only, so it has no GDS, no sign-off run and no clock report.
