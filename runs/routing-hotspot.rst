Routing hotspot and long-wire repair
====================================

The fifth pass (runs/fifth-pass.rst) left 451 slew misses at ss, 30 of its
40 worst on placement buffers driving one load over 250 to 700 um, and its
routing violations sat in the correlator logic near (1,050, 1,000) um. This
record covers the builds that followed. Every trial below starts from the
synthesized netlist and floorplan of the first one, at four threads unless
it says otherwise, and stops at global route.

Wire-length repair at the tree stage
------------------------------------

``make signoff THREADS=8 ECO=skip`` of 3b9309c, which adds
``-max_wire_length 250`` to the tree stage's electrical repair, stopped at
global route. The repair found 1,928 long wires and inserted 3,419
buffers (1,251 cells resized), where the same repair without a wire length
inserts 631 (1,258 resized). Global route then ended after its 50 extra
iterations with 289 overflows (met3 247, met4 39, met2 2, met1 1), every
one of its 17 tiles between (980, 945) and (1,125, 1,111) um::

    met3            328569        161475           49.14%             2 /  0 / 247
    met4            224970         79144           35.18%             0 /  3 / 39
    [ERROR GRT-0116] Global routing finished with congestion.

Cells in that box went from 13,437 um2 (0.56 of its area) after placement
to 15,172 um2 (0.63) after the tree stage, 100 of them wire buffers.

Cause of the hotspot
--------------------

The route guides of that build put 2,478 nets with a pin inside the box
(980, 950) to (1,130, 1,110) um and 65 that only pass through it, so the
demand comes from the logic placed there and not from through wires. The
fifth pass's record said the opposite from pin counts alone; the guides
correct it. Of the 532 placement buffers in the box, the 447 distinct
sources are the correlator's pair-sum flops, chip-window flops and the
decode gates between them, none with more than six.

Guides on met1 and met3 that cross the vertical line x = 1,050 um, counted
in 20 um rows, are 46 to 56 (met3) and 67 to 86 (met1) for y = 940 to
1,060 um, and 16 to 39 and 24 to 72 in every other row of the logic band
(440 to 1,240 um). The cut as a whole has spare horizontal tracks; the
demand is concentrated in the rows where the pair sums and their decode
sit.

Placement trials
----------------

.. list-table::
   :header-rows: 1

   * - trial
     - global placement
     - global route
   * - routability-driven placement (its own wire estimate)
     - 1.1% inflated; it counted 53% of tiles as overflowed, so it could not
       single out the hotspot; worst slack -4.53 ns
     - 1,185 overflows in 961 tiles along the south band
   * - routability-driven placement on the global router's estimate
     - the placer crashed (floating-point exception) in its fourteenth
       routability iteration
     - not run
   * - two more sites of padding on the 2,004 cells that the first
       placement pass puts in (960, 930) to (1,150, 1,130) um
     - worst slack +0.65 ns, as without it
     - 285 overflows in 41 tiles, in the same box

Padding spread the same cells over more area in both directions, and the
hotspot moved within the box without shrinking; the wires that load the
rows are those of the logic itself. None of the three became part of the
flow.

Repair on the route's estimate
------------------------------

The flow now leaves the tree stage's repair as it was in the fifth pass
and repairs slew and capacitance again at global route, on the route's
own estimate, then routes the block again from the start (e827b2e). In its
build (the sixth pass, runs/sixth-pass.rst) the estimate found 396 slew and
3 capacitance misses at ss, against 451 and 3 that sign-off found after
extraction in the fifth pass. The repair resized 326 cells and inserted 123
buffers in 128 nets, and the second route ended with no overflow::

    Total          1147895        515881           44.94%             0 /  0 /  0

The slack on the route's estimate after the hold step was +0.60 ns (setup)
and +0.06 ns (hold). A trial with a 400 um wire length at the tree stage
(992 long wires, 1,646 buffers) was stopped during its first global route's
report and was not judged.
