The upright arrangement at the 48% outline
===========================================

The upright arrangement (ARRANGEMENT=upright in flow/floorplan.tcl) keeps
every macro unturned. Set 0 runs along the north edge (MX) and set 1 along
the south edge (R0), both read faces inwards, aligned lane by lane. Both
corner-turn macros stand upright (R0) at the east end of the middle band,
beside the Doppler and output logic, with a 100 um logic column between
them and a strip of logic above and below. Every gap and channel is sized
from the pins that meet there and the nets that cross it. The run came from
commit 1ef5259 with the arrangement as uncommitted changes to
flow/floorplan.tcl and flow/settings.tcl, at 2 threads, UTILIZATION=0.48.
It did not reach global route, because detailed placement had not ended
after 80 minutes and was stopped. A probe global route of its global placement
gives the routing figures below.

.. list-table::
   :header-rows: 1

   * - instances
     - place
     - orientation
   * - avg_mem[0..3] (set 0)
     - north row, read faces south, 35 um from the core edges, 52 um apart
     - MX
   * - avg_mem[4..7] (set 1)
     - south row, read faces north, in line with set 0
     - R0
   * - ct_mem[0], ct_mem[1]
     - middle band, east end, 100 um apart, ct_mem[1] 35 um from the east
       core edge, read faces north
     - R0

Pins by face
------------

Counted on the synthesized netlist and the kit's LEFs, in R0 terms. Port 0's
read data (dout0) is unconnected on every macro.

.. list-table::
   :header-rows: 1

   * - face (R0)
     - averaging macro, connected pins
     - corner-turn macro, connected pins
   * - south (write face)
     - 42: din0, wmask0 (tied), addr1[7:4], addr0[0], clk0
     - 40: din0, wmask0 (tied), addr0[1:0], addr1[8:7]
   * - north (read face)
     - 34: dout1, addr1[0], clk1
     - 35: dout1, addr1[1:0], clk1
   * - west side
     - 9: addr0[7:1], csb0, web0 (tied)
     - 10: addr0[8:2], csb0, web0 (tied), clk0
   * - east side
     - 4: addr1[3:1], csb1
     - 6: addr1[6:2], csb1

The die edges hold 68 pins on the west, 8 on the north, 37 on the east and
126 on the south (AXI4-Lite, clk_cfg, rst_cfg_n and scan).

Sizes
-----

The derated capacity comes from the track pitches and the global router's
layer adjustments. Vertically met2 gives (1/0.46)(1 - 0.35) = 1.41 and met4
(1/0.92)(1 - 0.1) = 0.98 tracks per um, 2.39 in all. Horizontally met1
gives (1/0.34)(1 - 0.45) = 1.62 and met3 (1/0.68)(1 - 0.1) = 1.32, 2.94 in
all. We let the nets that must cross a gap take at most 70% of its tracks,
so that nets that do not split evenly between the two gaps beside a macro
still find room: 1.67 nets per um vertically and 2.06 horizontally.

- Face channel, write face to core edge: at a macro's end it carries half
  its write face (21 nets) and the south pins in front of that half on
  their way to the gap (126 pins over 2,105 um of edge, 15 nets), so 36
  nets and 17.5 um. The floorplan check holds a macro flush with the core
  edge or at least 35 um from it, so the channel stays at 35 um.
- Inner row gap: half of each neighbour's write face (21 + 21), the side
  pins that face each other (4 + 9), and the edge pins collected over one
  macro pitch (31 on the south edge, 2 on the north). That is 86 nets on
  the south and 57 on the north, so 51.5 um and 34 um. The rows are
  aligned lane by lane, so both take 52 um (row_inner_gap).
- End gap: half a write face, the end macro's side pins and 16 south pins,
  46 nets on the west and 41 on the east, 27.5 um. The check's 35 um
  governs (row_end_gap).
- South pins: 126 pins at the placer's 2 um spacing need 252 um, and the
  south gaps give 2 x (35 - 10.34) + 3 x 52 = 205 um once 20 um of corner
  is left free. Each stretch therefore reaches pin_overhang, 15 um, in
  front of the macros beside it, where the face channel carries the net to
  the gap. The stretches become 2 x 39.66 + 3 x 82 = 325 um, 2.6 um a pin.
- Strips above and below the corner-turn macros: the middle band is
  582.3 um high and the macro 416.54 um, which leaves 85.5 um above and
  80.3 um below after snapping to the routing-cell lines. Both exceed
  channel_width (80 um), so they keep their rows and take no blockage. The
  upper strip is where 70 corner-turn read-face pins and about 97
  averaging read-face pins open onto logic, and the lower strip 80 and 97.
- Column between the corner-turn macros: 16 side pins meet there, and the
  south row's lane 2 and 3 read data (64 nets) cross between the strips,
  80 nets and 48 um of wires. A column narrower than channel_width would
  take a soft blockage, so ct_column's 100 um is kept and it holds cells.
- Strip east of ct_mem[1]: 6 side pins, and the check's 35 um.

The core keeps the 48% area, 2,094,777 + 493,192 / 0.48 = 3,122,260 um2.
The rows set the width, 4 x 479.78 + 2 x 35 + 3 x 52 = 2,145.12 um (2,145.44
on the site grid), and the height follows, 1,455.30 um, rounded down to
1,455.20 um. Rounding up, as the other arrangements do, gives a die of
3,191,376 um2, over the specification's 3,190,000.

.. list-table::
   :header-rows: 1

   * - figure
     - upright (this run)
     - band at 30% (the 44b23c5 build of runs/third-pass.rst)
   * - core (um)
     - 2,145.44 x 1,455.20, ratio 1.47
     - 2,288.04 x 1,683.68, ratio 1.36
   * - die
     - 2,164.76 x 1,471.52 um, 3,185,487 um2
     - 2,307.36 x 1,700.00 um, 3,922,512 um2
   * - utilization, cells over core less macros
     - 48.0% (493,192 of 1,027,267 um2)
     - 28.1%
   * - rows free for global placement (GPL-1003)
     - 642,835 um2
     - 1,255,558 um2
   * - cells at global placement, before and after timing-driven repair
     - 584,048 and 655,727 um2
     - 584,048 and 658,497 um2
   * - density target raised to (GPL-0302)
     - 0.91
     - not raised
   * - worst setup slack / TNS at global placement, ss
     - -3.59 / -204.52 ns
     - +0.82 / 0.00 ns

The floorplan check passed (11 of 11, macro_orientation reads the upright
list), and with a settings copy that lists ct_mem[0] as MX it failed
macro_orientation, as it should. The band's floorplan report and pin
regions from this clone match those of that 44b23c5 build.

How the run went
----------------

Synthesis, floorplan and grid took about 2 minutes and global placement
16.5 minutes. Global placement found 0.91 of the free rows needed before
repair and raised its target to that. Timing-driven repair then added
12.27%, so the cells it placed (655,727 um2) exceed the rows it had
(642,835 um2). In 100 um bins the middle band stood at 84 to 99% wherever
it had rows. The placement stage ran tie insertion and electrical repair
(1,276 buffers) and then the first detailed_placement, with its reach of
1,000 sites by 200 rows, for 80 minutes without ending. We stopped it, so
the scan, tree, shift-hold and global-route stages did not run.

To see whether a legal placement could route, a scratch script routed the
global placement (4_1_gpl.odb) with the flow's layers and adjustments, five
overflow iterations and the eight clock nets left out (1 thread, 2
minutes)::

    met1            105272         92118           87.50%             8 /  2 / 41639
    met2            188533        159988           84.86%             2 /  8 / 26682
    met3            192611        169205           87.85%             8 /  1 / 29436
    met4            132403         74990           56.64%             2 /  5 / 11021
    Total           618819        496301           80.20%            20 / 16 / 108778

With the clock nets included it ended at 112,708 (82.4%). The 48% ring of
runs/routability-trial.rst ended at 83,159 (84.6%) under the same five
iterations.

.. figure:: outline-upright.png

   Overflow in the routing grid after the probe's five iterations (clock
   nets left out), from the first 20,000 entries of its congestion report
   (the router lists no more), macros outlined. Drawn by
   flow/congestion_picture.py from that report and 2_floorplan.rpt.

Of those 20,000 entries (36,421 units of two-dimensional overflow), 26.7%
lie in the middle band's logic, 28.4% inside the two corner-turn macros
(ct_mem[0] 6,630, ct_mem[1] 3,703), 44.2% inside the averaging macros,
0.7% in the row gaps and almost none in the face channels.

Diagnosis
---------

The channels are not where it overflows. The gaps and face channels sized
from their pins carry under 1% of the overflow. What fails is the area left
for cells. At 48% the core less macros is 1,027,267 um2, and
the channels that the macros need take 384,432 um2 of it: about 143,000
in the face channels, 53,000 in the end gaps, 124,000 in the soft-blocked
inner gaps, 14,000 beside ct_mem[1], and the rest in halos and taps. The
cells at placement, 655,727 um2 with repair and padding, are more than the
642,835 um2 of rows that remain. Every bin of logic is then near full,
met1 to met3 demand 85 to 88% of their derated capacity on average, and the
router most likely sends nets across the macros because the logic around
them has no room either. No number of overflow iterations can clear that.

The corner-turn pair adds a second fault. It spans 1,466 um of the middle
band, under lanes 1 to 3 of both rows, and 28% of the listed overflow lies
inside it. The 100 um column and the 80 um strips are too narrow for the
traffic between the averaging macros of lanes 2 and 3 and the logic west of
the pair, as in the east arrangement of runs/routability-trial.rst.

At a final density of 68% the cells would need about 964,000 um2 of rows,
which leaves about 63,000 um2 for every channel of ten macros. We found no
arrangement that does that, and we do not recommend the upright arrangement
at 48%.

Rows in the face channels
-------------------------

To measure what the largest channel costs, a scratch copy of the flow kept
the rows of the north and south face channels (the other edge strips were
still cut) and ran to global placement (2 threads, 22 minutes). The same
probe then routed it.

.. list-table::
   :header-rows: 1

   * - figure
     - upright
     - upright, face channels with rows (scratch)
   * - rows free for global placement
     - 642,835 um2
     - 777,172 um2
   * - cells after timing-driven repair, density target
     - 655,727 um2 (+12.27%), 0.91
     - 671,073 um2 (+14.90%), 0.76
   * - worst setup slack / TNS at global placement, ss
     - -3.59 / -204.52 ns
     - -2.19 / -29.82 ns
   * - met1 / met2 / met3 / met4 use, probe
     - 87.5 / 84.9 / 87.9 / 56.6%
     - 110.0 / 90.3 / 87.4 / 46.4%
   * - overflow after five iterations
     - 108,778
     - 107,882

The overflow stayed where it was. The cells that moved into the face
channels took met1 there (its derated resource fell from 105,272 to 94,409
tracks) and sent their nets round the macros, and 5.6% of the listed
overflow now lies in those channels. Giving up the face channels does not
make this outline routable either.

Not run or not checked
----------------------

- Detailed placement did not end, so the scan, tree, shift-hold and
  global-route stages of the flow did not run. Hold at ff, the placed and
  routed setup at ss, the tree's insertion delay and the stage's own
  GRT-0096 table with the tree in place are not known.
- The routing figures come from a probe of the global placement, not a
  legal one, with five iterations in place of fifty.
- The congestion report lists 20,000 entries, so the shares above are of
  those, not of all 108,778 units.
- The 70% ceiling on a gap's tracks is our margin and was not tested
  against a routed result.
- The face-channel variant is a scratch copy and is not in the flow.
- Editing flow/settings.tcl changes the synthesis stamp, so the build
  synthesized again (about 2 minutes) before its floorplan.
