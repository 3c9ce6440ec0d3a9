Routability of the 48% outline
==============================

Both runs start from the netlist of commit 85c2955 (62,633 cells at LAGS =
16) and the ring arrangement, with 8 and 4 threads. The first is the placed
database of the clean-clone run in runs/README.rst. The second changed only
the starting utilization in a scratch copy of flow/settings.tcl, from 48% to
40%, and ran floorplan, grid, placement and global route again. Each global
route was limited to five overflow iterations (``-congestion_iterations 5``
in a scratch copy of flow/groute.tcl) and left out the clock nets, which have
no tree yet. Neither change is in the flow.

.. list-table::
   :header-rows: 1

   * - figure
     - 48% (the specification's)
     - 40% (trial)
   * - core (um)
     - 2,092.08 x 1,496.00, 3.130 mm2
     - 2,158.78 x 1,542.24, 3.329 mm2
   * - peak density in 100 um bins, bins over 80%
     - 0.97, 62
     - 0.76, 0
   * - clk_core / clk_host / clk_cfg WNS at placement (ns)
     - +1.51 / +3.95 / +5.81
     - +1.00 / +4.04 / +5.60
   * - met1 demand over resource
     - 103.9%
     - 78.3%
   * - met2 / met3 / met4
     - 92.3% / 79.5% / 60.1%
     - 72.6% / 64.4% / 50.5%
   * - overflow after five iterations
     - 83,159
     - 42,229

The tool's lines for the 48% run::

    met1            142262        147797          103.89%            10 /  2 / 35083
    met2            182936        168928           92.34%             1 /  9 / 28614
    Total           649095        549327           84.63%            20 / 16 / 83159

At 48% the wire demand exceeds met1's capacity outright, so no number of
overflow iterations can clear it. At 40% every layer has room on average
and the overflow halves, but five iterations did not clear it either, and a
longer run was not made. The demand is nearly the same in both (549,327
against 519,609 tracks), so the cure is area between the macros, not
placement settings. The next step is a full global route at 40% and between,
to find the least utilization that routes. Until then the 48% target stands
in signoff/pending (routability) with these figures.

Slew limit and a full global route at 40%
-----------------------------------------

At 0.5 ns the design-wide slew limit made timing-driven placement repair
6,804 slew and 270 capacitance violations and add 7,924 buffers (+19.2% of
cell area). The SRAM inputs keep the 0.5 ns default of their run-time
library, so the SDC limit now holds the logic to 0.75 ns, half the cells'
own limit. Both outlines were placed again from synthesis with 4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - 48%, 0.75 ns
     - 40%, 0.75 ns
   * - placement repair (timing-driven global placement)
     - +9.2%, 644,481 um2
     - +8.9%, 642,349 um2
   * - cell area over the free area (GPL-1004)
     - 0.74 before repair, about 0.80 after
     - 0.54 before repair, about 0.59 after
   * - peak density in 100 um bins, bins over 80%
     - 0.86, 14
     - 0.70, 0
   * - WNS clk_core / clk_host / clk_cfg (ns)
     - +1.55 / +2.48 / +5.60
     - +1.52 / +4.52 / +6.03

The 40% placement then went through a full global route (50 overflow
iterations, clock nets left out, 4 threads, 38 minutes). It did not
converge::

    met1            175101        154123           88.02%            11 /  1 / 19390
    met2            216807        196561           90.66%             2 / 10 / 20961
    met3            231546        152655           65.93%            11 /  1 / 7184
    met4            152505         78678           51.59%             1 /  5 / 3903
    Total           775959        582017           75.01%            25 / 17 / 51438

Average use is 75%, so the shortage is local. Of the overflow that the
congestion report lists (20,000 entries), 79% lies inside macro outlines in
routing cells of zero capacity, and 13,326 of those units lie more than
50 um inside a macro. The macros block met1 to met3 and most of met4, so
these are nets that found no room in the channels and crossed the macros.
The north row spans the core edge to edge with three gaps of 80 um, and
every write-face pin of set 0 and every net to the north strip passes them.
The centre stack (avg_mem[7] over avg_mem[4]) and ct_mem[0] carry the most
crossings. Wider channels looked like the cure, since a smaller utilization
widens every gap at once.

A second route of the same 40% placement with the capacity cuts lowered on
met1 and met2 (0.3 and 0.2 in place of 0.45 and 0.35) ended with 31,575
overflows, 39% fewer, and was not taken further.

30% outline
-----------

At 30% the core is 2,288.04 x 1,634.72 um and the north-row gaps are 123 um.
Placement (density target 0.62) gave a peak 100 um bin of 0.69 and clk_core
+1.83 ns. The first full pass reached global route with the clock tree in
place (545 clock nets routed on met3 and met4) and stopped there, because 50
iterations left 13,703 overflows::

    met1            245084        158670           64.74%             4 /  2 / 5351
    met2            292388        201631           68.96%             1 /  9 / 3857
    met3            307115        156245           50.88%             6 /  1 / 3058
    met4            205211         78394           38.20%             1 /  5 / 1437
    Total          1049798        594940           56.67%            12 / 17 / 13703

The overflow moved to the middle. In 200 um columns, 85% of it lies between
x = 800 and 1,400 um, inside the centre stack (avg_mem[7] 3,237 and
avg_mem[4] 2,196), inside avg_mem[1] and avg_mem[2] of the north row
(1,504 and 2,652), and in the logic around them (3,058). The nets are the
correlator's lane sums, the calibration buffer, the averaging macros' write
and read data and the correlator's hand-off. The placement picture shows the
cause: at a density target of 0.62 the placer packs the logic into the middle
of the ring and leaves the edge strips empty, so the centre stack splits a
dense region in two and its traffic crosses the macros.

Half density
------------

Two runs then placed the same outline at a density target of 0.5, close to
the 0.41 that the cells need, one of them with routability-driven global
placement, and went on through the clock tree to global route (8 and 4
threads):

.. list-table::
   :header-rows: 1

   * - figure
     - density 0.62
     - density 0.5
     - density 0.5, routability-driven
   * - clk_core WNS at placement (ns)
     - +1.83
     - +2.06
     - +1.71
   * - overflow after 50 iterations
     - 13,703
     - 12,777
     - 16,017
   * - met1 / met2 use
     - 64.7% / 69.0%
     - 67.4% / 72.2%
     - 72.6% / 75.8%

Spreading the logic moved little. At 0.5 the overflow still sits inside the
centre stack (avg_mem[7] 2,326, avg_mem[4] 1,813) and avg_mem[2], and a new
hot spot appeared inside ct_mem[0] (4,703), where the configuration port's
pins on the south edge lie under the macro and their nets (cfg_wdata,
cfg_araddr, cfg_awaddr) cross it to reach the logic. Routability-driven
placement made it worse. Two causes remain, and both are in the floorplan:
the centre stack splits the logic, and pins sit behind macros.

Band arrangement
----------------

To keep the logic in one piece we placed a third arrangement, ``band``
(ARRANGEMENT=band in flow/floorplan.tcl): set 0 along the north edge and set
1 along the south edge, read faces inwards, and the corner-turn macros turned
on the west and east edges of the middle band, read faces inwards. The middle
band then holds all the logic with no macro inside it. The ring's height
rule makes the core 2,288.04 x 1,653.76 um (29.2%). A second run added pin
placement that spreads each edge's pins over the stretches that no macro
within 60 um closes off. Both ran at 4 threads with the clock tree of commit
b3c8ade.

.. list-table::
   :header-rows: 1

   * - figure
     - ring, density 0.5
     - band
     - band, pins between macros
   * - clk_core WNS at placement (ns)
     - +2.06
     - +2.29
     - +2.24
   * - peak 100 um bin
     - 0.69
     - 0.57
     - not read
   * - overflow after 50 iterations
     - 12,777
     - 15,703
     - 17,759

The band emptied the middle: no overflow is left between x = 600 and
1,800 um. It moved to the west and east columns, inside ct_mem[0] and
ct_mem[1] (3,655 and 1,824) and inside the end macros of both rows (avg_mem[5]
3,044, avg_mem[0] 2,199). The nets are the averaging macros' write data, the
configuration port and the ADC and result ports. Every macro's write face
looks at the die edge, so its whole write bus has to pass the gaps, and the
end macros of each row lie flush with the core edge and have a gap on one
side only. Moving the pins between macros alone made it worse (ADC data now
crossed ct_mem[0] and avg_mem[0] to reach its narrow stretches).

A third band run gave every row macro a channel on both sides (five gaps of
73.6 um a row, none flush with the core edge), kept the pins between macros
and used the clock tree of commit 143d9e4. It reached +2.22 ns at placement
and 12,935 overflows, level with the ring, but the overflow now gathers in
one place: inside avg_mem[5] and avg_mem[6], the two middle macros of the
south row (4,664 and 3,857), and inside ct_mem[0] (1,625). The west and
east columns are clear. The nets are the configuration block's (cfg_cells,
cfg_wdata, cfg_coef, cfg_rdata) and the calibration tag: the configuration
port's pins sit in the south gaps, the placer pulls its registers into the
south strip after them, and their outputs to the Doppler and calibration
logic in the band cross the south row. Keeping the configuration registers
in the band is the next trial. A first try put a partial blockage (20%
density) over both edge strips in a scratch copy, created before the rows
were cut; detailed placement then failed its row check on the 2,980 taps of
those strips (DPL-0004, DPL-0033) and the run stopped there, so the blockage
has to follow tap insertion. The band now places its pins between macros
with five gaps a row; the ring is unchanged and stays the flow's
arrangement. Detailed routing, the GDS and the whole sign-off run have not
been reached.


Edge channels
-------------

The congestion reports of the ring (density 0.5) and the third band run
name the cause. In the ring, 37% of the overflow lies inside ct_mem[0]
(3,214 vertical and 1,489 horizontal) on the configuration port's nets,
whose pins lie on the south edge under the macro, and the placer put the
port logic and long buffer chains in the 45 um strip between the macro and
the edge. The rest lies inside the centre stack and above it, where the
stack leaves a single 278 um bridge for all traffic between the west and
east halves. In the band the strips behind both rows held the configuration
registers. In both, the placer sees no macro in a net's wire length, so it
puts a cell straight across a macro from its loads, and the router must
cross the macro or go round.

The strips between a macro and the core edge now carry wires only: the
floorplan cuts their rows away after ``cut_rows``, so no cell can stand
there, and the gaps between row macros (73.6 um) get soft blockages
(``channel_width`` 80 um). The cells then fill 0.49 of the remaining rows
before repair, and the density target rose to 0.56. Both runs below start
from the netlist of commit c58ef62 and ran at 7 threads through the clock
tree and global route (50 iterations).

.. list-table::
   :header-rows: 1

   * - figure
     - band, edge channels
     - rows, edge channels, five gaps a row
   * - core (um)
     - 2,288.04 x 1,653.76
     - 2,288.04 x 1,653.76
   * - peak 100 um bin at placement
     - 0.65
     - 0.67
   * - clk_core WNS at placement (ns)
     - +1.76
     - +1.36
   * - wire demand (tracks)
     - 576,747
     - 685,158
   * - overflow after 50 iterations
     - 2,186
     - 17,779

The band fell from 12,935 to 2,186. The rows arrangement needs 19% more wire,
since its corner-turn macros split the middle, and was not taken further.
What the band leaves:

- 1,200 along the south row's read faces (y = 400 to 470 um): vertical
  overflow in the routing cells that hold the read-port pins and horizontal
  runs inside the macros just below them. The north row, whose read faces
  look down, shows almost none. The router's blockage rule explains the
  difference: a macro blocks the vertical edges between the routing cells
  that its blockages span, and the south macros' top edge stood 1.5 um above
  a cell line, so the pin cell straddled the blockages' end.
- 400 in the north-west corner, where ct_mem[0], turned R270, put port 0's
  select, clock and address pins on its north side, in the 26 um gap below
  avg_mem[0]'s read face.

A second band run took both causes out. The macros' top edge now stands
0.6 um above a routing-cell line, so the cell that holds the read-port pins
holds no blockage (the blockages stop 0.62 um inside the edge). ct_mem[0] is
turned MXR90, so that both corner-turn macros put port 0's pins on their
south side, and the edge strips narrowed to 30 um, which centres the
corner-turn macros between the rows (gaps of 39.7 and 45.8 um in place of
52.2 and 26.4). The run reached +1.90 ns at placement (peak bin 0.64),
wire demand 518,347 tracks, and global route ended with 198 overflows, all
but 16 of them on met3 after layer assignment. Four are left in the
two-dimensional grid, one routing cell each on four buffer nets to the
corner-turn macros' north pins, whose cell lies inside the macros' edge
blockages on every side: the turned macros stand on a met5 strap pair, and
the straps' phase put their top edge 5.83 um above a cell line.

The third band run moves the met5 straps' phase from 13.6 to 15.27 um, which
puts the turned macros' top edge 0.6 um above a cell line too, and widens
the edge strips to 35 um, since the floorplan check holds a macro flush with
the core edge or at least 35 um from it, and at 30 um it failed.

The third band run (met5 phase 15.27 um, 35 um strips) ended with 1,276
overflows, 1,153 of them in the two-dimensional grid and 1,138 of those in
the south-west corner (x under 600 um, y under 700 um): inside ct_mem[0] and avg_mem[4] and in the 41 um channel
between them, on the ADC and averager nets, avg_mem[4]'s read data and
avg_mem[0]'s write data. The channel held input and repair cells despite its
soft blockage. A fourth run also cut the rows of every channel between two
macros stacked one above the other (the four channels above and below the
corner-turn macros), and ended with 362 overflows, 312 in the grid, 265 of
them still in the south-west: at the channel's east end, where the ADC, read-port and
clock trunk nets turn into the band, and inside the macros on either side.

.. list-table::
   :header-rows: 1

   * - figure
     - band 2 (30 um strips)
     - band 3 (35 um strips)
     - band 4 (channel rows cut)
   * - worst setup slack at placement (ns)
     - +1.90
     - +0.51
     - +0.79
   * - wire demand (tracks)
     - 518,347
     - 561,316
     - 568,717
   * - overflow, all layers / grid
     - 198 / 4
     - 1,276 / 1,153
     - 362 / 312

Runs 2 and 3 differ by 7 um of band height and 1.7 um of corner-turn
position, yet their overflow differs by a factor of six, all of it at the
west edge. Every west port (the ADC data, clk_core, scan_clk, rst_core_n)
reaches the logic through the two 40 um channels above and below ct_mem[0],
which also hold avg_mem[0]'s and avg_mem[4]'s read ports and ct_mem[0]'s
port-0 pins. The arrangement has no margin there, and placement noise
decides the result. The next step is to give the west edge room: a
corner-turn arrangement that leaves the west edge open to the band, or
wider channels there.

East arrangement
----------------

To open the west edge to the logic, a scratch run of the flow at 727c6a6
(ARRANGEMENT=east, 7 threads) put both corner-turn macros on the east edge of
the middle band, turned R90, with a 100 um logic column between them. The
west edge then faces the logic along its whole length. Placement reached
+1.61 ns (peak bin 0.71), but global route ended with 19,083 overflows
(wire demand 592,030 tracks): the two corner-turn macros and the column
between them form a wall 934 um wide under avg_mem[2], avg_mem[3],
avg_mem[6] and avg_mem[7], and the Doppler, output and calibration traffic
crosses them (inside ct_mem[0] 6,373 and ct_mem[1] 5,310). It is not taken
further; the band stays the flow's arrangement.

Detailed routing preview
------------------------

To measure detailed routing on this design before global route is clean, the
second band run's placement was routed in a preview: a scratch copy of the
global-route stage without the overflow stop and without the repair and
antenna steps after it (the repair's incremental route stops on the overflow
with GRT-0232), then the flow's detailed-route stage unchanged, at 7
threads. It is not the flow as committed and proves nothing about sign-off.
Global-route estimates before any repair gave a worst setup slack of
-4.93 ns (u_cal.unit[1] products, whose nets detour through the south-west
channel) and -0.50 ns of hold.

Pin access, track assignment and the first iteration took about 30 minutes. The violations after
each iteration were::

    39,949  22,306  20,892  5,110  1,273  740  532  413  353  278  262  245

The next three iterations took 16 to 23 minutes each and the later ones 2
to 5. After the third, met1 held most of them (13,571 shorts and 4,663
spacing); after the twelfth, 245 were left, 198 of them met4 spacing. The
run was still going when these records were written, so its end, the
antenna round, the GDS and the sign-off run are not recorded.

Capacity probe
--------------

The preview's detailed routing cleared met1 and met2 (after twelve
iterations every one of its 245 violations was on met3 or met4), so the
global router's capacity cuts there (0.45 and 0.35) may be stricter than the
detailed router needs. A probe routed the fourth band run's tree database
again in a scratch script with 0.35 on met1 and 0.25 on met2 (met3 and met4
unchanged, 50 iterations, without the SDC, so no nets were weighted as
critical). It ended with 35 overflows in the routing grid, 34 of them in the
south-west corner, against 312 with the flow's cuts. The all-layer figure
was not printed. Lower cuts alone do not clear the corner, and whether
detailed routing then stays clean on met1 and met2 is not known; both wait
for a run of the flow.

Face gaps beside the corner-turn macros
---------------------------------------

The fourth band run's overflow lay where the channels above and below
ct_mem[0] open into the band (x 428 to 476 um, y 434 to 517 um in the capacity
probe): each 6.9 um routing cell there had 16 to 18 horizontal tracks and
carried 17 to 21 wires. Those channels were 41 and 37 um high, the 35 um side
gap of the floorplan, but they are face gaps: ct_mem[0]'s port-0 address and
select pins on its south side and its port-1 address pins on its north side
look at the read faces of avg_mem[4] and avg_mem[0] across them. Through the
same channels run avg_mem[0]'s and avg_mem[4]'s read data (their read faces
lie under ct_mem[0] from x 83 to 461 um), ct_mem[0]'s write data (its write
face looks at the west edge), and all 70 west ports.

The floorplan now sizes the band's height with the 60 um face gap on both
sides of the turned macros. The core grows from 2,288.04 x 1,634.72 um to
2,288.04 x 1,683.68 um (ratio 1.36), and the channels beside the corner-turn
macros to 69 and 65 um. Both runs start from a copy of the fourth band
run's synthesized netlist (the frozen RTL of c58ef62) and run at 8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - met5 phase
     - turned macros' top edge above a 6.9 um line
     - setup slack at placement
     - overflow, all layers / routing grid
   * - band 5 (scratch, face gaps)
     - 15.27 um
     - 0.2 um
     - +2.18 ns
     - 192 / 28
   * - band 6 (c1d1bd3)
     - 15.67 um
     - 0.6 um
     - +1.97 ns
     - 0 / 0

In band 5 every overflow lay in routing cells of zero capacity just inside
the north edges of the two corner-turn macros: the taller band put them one
strap pair higher, 0.4 um lower against the routing cells, and the cell that
holds their north pins then reached into their blockages. The strap phase of
15.67 um puts the edge back 0.6 um above the line, and band 6 routes with no
overflow on any layer, with a wire demand of 479,625 tracks (41.7% of the
derated capacity). Its worst setup slack on route estimates before repair is
-0.67 ns and its hold slack -0.03 ns (5_groute/slack_before_repair.rpt).

Detailed routing of band 6
--------------------------

Band 6's global route, timing repair and antenna repair passed (setup
+0.24 ns and hold -0.05 ns on route estimates, 5_groute/slack.rpt; six
diodes), and the flow's detailed-route stage ran on it at 14 threads with
its limit of 64 iterations. The first pass took about 22 minutes and each of
the nine iterations after it 4 to 14 minutes. The violations after each
were::

    45,754  27,485  25,288  8,296  3,081  1,652  1,090  924  791  760

After the ninth, 221 of the 760 were met4 spacing, 273 met1 shorts and 123
met1 spacing; the other layers held 141. The tenth iteration had run 18
minutes without ending when the run was stopped, because at that pace the
stage could not end in the time left for sign-off. The router's
intermediate states are not written, so where the 760 lie is not known from
this run.
