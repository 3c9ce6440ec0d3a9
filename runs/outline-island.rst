Island arrangement at the 48% outline
=====================================

The island arrangement (ARRANGEMENT=island) puts all ten macros on the perimeter of the specification's 48%
outline, each pin face toward the logic or toward a wiring gap that opens onto it, and keeps the logic in one
piece. Set 0 runs along the north edge as in the band. Set 1 stands turned along the south edge as a comb of four
teeth, flush with the edge on the macros' four-pin face, and the finger between the two pairs of teeth takes the
south pins. The corner-turn macros stand upright at the west and east ends of the band between, flush with the
core edge on their six-pin face.

The run came from the clone's HEAD, commit 1ef5259, with uncommitted changes to `flow/floorplan.tcl`,
`flow/settings.tcl` and `tests/floorplan/check.tcl`. Synthesis gave the same 493,192 um2 of cells as the
third pass. Every stage ran with 2 threads, `func.sdc`, and ``make groute UTILIZATION=0.48 ARRANGEMENT=island``.
The final run took 1 hour 29 minutes of wall time: synthesis 2 minutes, floorplan and grid under 1, global
placement 18, placement 4, scan 1, the tree 8, shift-mode hold 2 and global route 48 (its own runtime 47:12).

Why the perimeter fits only this way
------------------------------------

At 48% the core is 2,090.70 x 1,493.28 um. A row of upright macros along the north or south edge is 432.5 um deep
with its 35 um strip and holds at most four averaging macros (1,919 um) or one corner-turn and two averaging macros
(1,643 um). Between two such rows the band is 628 um high, so a turned corner-turn macro (683.10 um) does not fit
there, and an upright one at a band end takes 683 um of the band's length. With upright rows, ten macros reach the
perimeter only as four averaging macros in each row and the corner-turn macros at the band ends, which is the
arrangement of the other outline trial. The ring, rows with corner-turn macros in them, a pinwheel and columns of
turned macros each left one or two macros for the middle when we counted them.

Turned averaging macros are 397.5 um wide, so four of them stand along the south edge with 501 um to spare, and
flush with the edge they need no strip. The south edge carries 126 of the 239 signal pins (AXI4-Lite and scan),
which at the place_pins spacing of 2 um need 252 um of open edge. The north row cannot become a comb as well: the
turned macros draw power from a met5 strap pair over their lower supply pins, and with the strap pitch of 27.2 um
no core height on the row grid puts both a south-flush and a north-flush tooth on a pair.

Arrangement
-----------

.. list-table::
   :header-rows: 1

   * - instances
     - place
     - orientation
   * - avg_mem[0..3] (set 0)
     - north row, read faces south, 38 um strip above, end macros flush with the core edge on their four-pin side
     - R180, MX, MX, MX
   * - avg_mem[4], avg_mem[5]
     - south comb, west pair, read faces east
     - R270
   * - avg_mem[6], avg_mem[7]
     - south comb, east pair, read faces west
     - MYR90
   * - ct_mem[0], ct_mem[1]
     - west and east ends of the band, read faces north, flush on the six-pin side
     - MY, R0

The inner teeth (avg_mem[5], avg_mem[6]) read into the middle finger. The outer teeth read across a tooth gap into
the neighbour's write face. The south teeth stand on the first met5 strap pair, which the island moves to 2.23 um
above the core edge. There `pdngen` placed one via per supply net on each of them, as on the band's turned macros.

Gap and channel widths
----------------------

The widths come from the nets on the faces that meet at each gap, counted in the synthesized netlist as distinct
nets per face:

.. list-table::
   :header-rows: 1

   * - macro
     - read face
     - write face
     - west face
     - east face
   * - averaging (R0)
     - 34
     - 38
     - 7
     - 4
   * - corner-turn (R0)
     - 35
     - 37
     - 10
     - 6

After the global router's capacity cuts a vertical gap offers 2.39 tracks per um (met2 at 0.46 um pitch less 35%,
met4 at 0.92 um less 10%) and a horizontal one 2.94 (met1 at 0.34 um less 45%, met3 at 0.68 um less 10%). Each
macro edge costs its 2 um halo and one 6.9 um routing cell, whose capacity the macro's blockage cuts.

.. list-table::
   :header-rows: 1

   * - gap
     - nets that cross it
     - width needed (um)
     - built (um)
   * - north row, beside a flush end macro
     - whole write face 38, neighbour's half 19, side faces 7 + 7, north pins 3: 74
     - 74 / 2.39 + 4 + 6.9 = 41.9
     - 57.2
   * - north row, middle
     - 19 + 19 + 4 + 7 + 3 = 52
     - 32.7, so the check's 35
     - 57.2
   * - tooth gap (read face to write face)
     - 34 + 38 = 72
     - 72 / 2.39 + 4 + 6.9 = 41.0
     - 42.3
   * - outer tooth to core edge
     - write face 38
     - 26.8, so the check's 35
     - 35.3 and 35.0
   * - channel under a corner-turn macro
     - its write face 37, outer gap 38, tooth gap 72, teeth's top faces 7 + 7, west pins about 40: 201
     - 201 / 2.94 + 2 x (2 + 6.9) = 86.2
     - 89.7
   * - channel over a corner-turn macro
     - its read face 35, avg_mem[0]'s read face 34, the part of avg_mem[1]'s over it 10, west pins about 28: 107
     - 107 / 2.94 + 2 x (2 + 6.9) = 54.2
     - 71.7
   * - middle finger of the comb
     - 126 south pins at 2 um
     - 252
     - 345.9

The settings that ran (`island_below` 83 um, `island_above` 51 um) left the halos out of the two channels, so
they are 3 and 4 um short of the table. The channels as built are wider than both figures. The corner-turn macros
stand as low as the channel under them allows, so that the one over them is at least 70 um
wide. Only gaps under the floorplan check's 70 um are left to wires in the island (`channel_width`), and the
channels beside the corner-turn macros hold cells. Pins take only edge stretches of 50 um or more, so the south pins
all land in the middle finger and none in the wiring gaps. The west pins fall into the two channels beside
ct_mem[0] (89.7 and 71.7 um of edge).

Rounded up to the site and row grid, the 48% outline's die is 2,110.48 x 1,512.32 um, 3,191,721 um2, which is over
the specification's limit. The island rounds to the nearest site and row instead: core 2,090.70 x 1,493.28 um, die
2,110.02 x 1,509.60 um (3,185,286 um2), 48.0% by the specification's measure.

Placement
---------

The first two placements did not reach the tree.

.. list-table::
   :header-rows: 1

   * - figure
     - channels under 80 um blocked, one site of padding
     - under 70 um blocked, one site of padding
     - under 70 um blocked, no padding
   * - free area in global placement (GPL-1003)
     - 700,214 um2
     - 770,107 um2
     - 770,107 um2
   * - cells over free area before timing-driven repair
     - 0.834
     - 0.758
     - 0.758
   * - after it (GPL-1013)
     - 650,117 um2 (+11.3%), 0.93
     - 654,205 um2 (+12.0%), 0.85
     - 654,205 um2 (+12.0%), 0.85
   * - first legalization
     - stopped after 10 minutes unfinished
     - 17.6 um average move, HPWL +79%
     - 3.6 um average move, HPWL +11%
   * - after placement
     - not reached
     - -4.26 ns at ss on 1,473 endpoints after legalization, stopped
     - clk_core +0.363 ns, clk_host +3.216, clk_cfg +5.938

In the second run the cells and their site of padding filled 81% of the rows after the timing-driven repair, and
legalization had to spread them. The island therefore places without padding. The padding was added to keep met1
access open in the densest logic at the first detailed route (runs/first-pass.rst), which this run did not reach.
The placed design has a peak 100 um bin of 0.92 and 52 bins over 80% (4_place/density.rpt).

Global route
------------

The third placement went on through scan, the clock tree, shift-mode hold and global route. Global route ran its
50 overflow iterations in 47 minutes and ended with 97,895 overflows, so `groute.tcl` stopped before repair and
antennas and wrote no slack report. The tool's lines::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            147566        142657           96.67%            11 /  1 / 30543
    met2            186802        191536          102.53%             1 / 11 / 30771
    met3            192837        162973           84.51%            20 /  1 / 21369
    met4            131507        105204           80.00%             3 /  7 / 15212
    Total           658712        602370           91.45%            35 / 20 / 97895
    [INFO GRT-0018] Total wirelength: 6060132 um

.. list-table::
   :header-rows: 1

   * - figure
     - island, 48%
     - band, 28.1% (44b23c5, runs/third-pass.rst)
   * - die
     - 2,110.02 x 1,509.60 um, 3,185,286 um2
     - 2,307.36 x 1,700.00 um, 3,922,512 um2
   * - utilization, the specification's measure
     - 48.0%
     - 28.1%
   * - routing resource after cuts / demand (tracks)
     - 658,712 / 602,370
     - not recorded / 479,625 (band 6, c1d1bd3)
   * - met1 / met2 / met3 / met4 usage
     - 96.7 / 102.5 / 84.5 / 80.0%
     - 47.4 / 50.6 / 45.2 / 30.0%
   * - overflow after 50 iterations
     - 97,895
     - 0
   * - setup at ss, WNS / TNS
     - -6.91 / -43.06 ns (placement estimates, groute database)
     - +0.52 ns (route estimates)
   * - hold
     - +0.08 ns (placement estimates)
     - +0.06 ns at ff (route estimates)

Setup was read on the global-route database with placement estimates (the flow's scaled wire capacitance), since
route estimates were not made. The tree stage's own report gives the same figures (5_cts/slack.rpt, -6.80 ns and
-41.74 ns). Before the tree, placement met every clock (clk_core +0.363 ns). The worst path is clk_host's, from
res_ready through the output FIFO's count logic to res_data[8]: the port's external delay of 9 ns starts after
3.60 ns of clock network delay, and a chain of inv_1 and nand2_1 gates drives up to 0.14 pF at 1.4 to 1.6 ns of
slew. The res_data and record_count bits fail in a staircase from -6.91 ns down. clk_core misses by 1.00 ns at
u_seq.link_tag[31].

The congestion picture (outline-island.png) plots the report's overflow per 6.9 um routing cell over the macro
outlines in grey. The report lists its first 20,000 cells, 40,310 of the 97,895 units:

.. list-table::
   :header-rows: 1

   * - where
     - overflow listed
   * - inside ct_mem[1] / ct_mem[0]
     - 7,348 / 6,007
   * - inside avg_mem[6], [0], [3], [1], [7], [5], [2], [4]
     - 3,811, 3,672, 3,504, 2,626, 2,309, 2,277, 1,347, 461
   * - logic
     - 6,948

Diagnosis
---------

The outline is short of wiring, not only in places. met2 is asked for more tracks than the whole layer has, and
met1 for 97% of them, so the overflow iterations cannot clear it by detours. The demand (602,370 tracks) is a
quarter above the band's at 28%, while the capacity that the macros leave is 1.03 mm2 of free area against the
band's 1.76 mm2.

Where it shows follows the arrangement. The band's middle and the comb's finger are almost clear. 83% of the
listed overflow lies inside macro outlines, along the north row's read faces and over both corner-turn macros,
where the north row's read data, the corner-turn faces and the west and east pins meet the logic at the band's
ends. Rows 800 to 1,200 um hold 43% of it. The channels beside the corner-turn macros were opened to cells to win
placement room (they would otherwise have left the cells at 0.93 of the free area), so their tracks went to local
wiring and the nets that the channel widths were sized for crossed the macros instead. The comb's south side
carries the least: inside avg_mem[4] only 461.

At 48% the arrangement has to trade room for cells against room for wires, and this run did not find a balance. What
the arrangement did gain: all ten macros stand on the perimeter, the south pins have 346 um of edge, and
legalization of the final placement moved cells 3.6 um on average.

What failed or was not checked
------------------------------

- Global route overflowed, so repair, antennas, route-estimated timing and the hold report at ff after global
  route were not produced. Hold above is the placement-estimate figure over all scenes.
- The island places without padding. The padding's role at detailed routing is unchecked, because detailed routing
  was not run.
- Pin access at the eight long faces of the turned south teeth is not shown. The teeth use the band's half-track
  phase (`snap_side_pins`). A `pin_access` run on
  the global-route database with 2 threads finished its unique-instance analysis (318 instances, 3,542 pins, no
  pin left without an access point) and was stopped by its 20 minute limit after 20,000 of the instance groups,
  so it proves nothing about the macros' met4 side pins. The single-macro routing case of the third pass was not
  repeated for the averaging macro.
- The south teeth's 4-pin faces and the corner-turn macros' 6-pin faces lie on the core edge, and their nets must
  leave through the die margin (8.16 and 9.66 um). The overflow there was not looked at separately.
- Global placement sees the pins of a turned averaging macro 41 um off (half the difference of its sides). This was
  not measured in this run.
- The floorplan check passes on the placed island database (10 passed, utilization open as listed in
  signoff/pending). It was run by hand, and `make ci` was not.
- The congestion report lists 20,000 routing cells, so the table above covers 41% of the overflow units.
