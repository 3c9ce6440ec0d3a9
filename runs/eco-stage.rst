ECO stage on a routed database
==============================

The ECO stage extracts the routed wires, repairs slew, capacitance, hold and
setup on the extracted delays, places what the repair added or resized with
every other cell locked, and routes the touched nets again. Until this
record it had not completed on a routed database.

First trial: the 44b23c5 build
------------------------------

The routed database of the 44b23c5 build (412 violations after its antenna
round) was extracted and timed, at 6 threads:

.. list-table::
   :header-rows: 1

   * - figure at 44b23c5, extracted
     - value
   * - setup at ss
     - +0.914 ns
   * - hold at ff
     - -0.002 ns
   * - slew and capacitance misses (both corners)
     - 1,277 and 10

Most slew misses sit on nets that carry antenna diodes from global route
(for example 11 diodes on one net, 2.08 ns at ss), which no repair saw,
since the tree stage's repair runs before them. The repair itself was
small::

    [INFO RSZ-0034] Found 275 slew violations.
    [INFO RSZ-0039] Resized 185 instances.
    [INFO RSZ-0038] Inserted 90 buffers in 274 nets.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO RSZ-0098] No setup violations found

The first attempt stopped at its placement check: 33 locked cells whose
names hold escaped brackets were lost in a get_cells list and kept their
padding (DPL-0033). set_detail_padding now finds each instance by itself.
The second attempt destroyed the wires of 522 nets (277 instances added or
resized, 614 nets touched), and its detailed route started from 21,887
violations (11,367 met1 shorts) after 19 minutes of iteration 0. Iteration 1
was at 10% after 15 more minutes, and the run was stopped.

A later count of the same stage, with the clk_cfg window in the SDC, gave
1,489 nets without wires and 7,122
pins on them, among them whole clock leaves (26 flops) and scan nets: a
resized cell took every net on its pins, so a resized flop took its clock
leaf along. The antenna round, which takes the wires off only the nets that
get a diode, started from 3,146 on a similar database
(runs/antenna-round.rst). flow/incremental.tcl therefore now takes the
wires off only nets whose pins changed, and a resized cell keeps the wires
on its pins for the router to mend.

Second trial: the fourth pass
-----------------------------

The same stage, with that rule, ran on the fourth pass's routed database
(284 violations) at 6 threads. Extracted before the change: setup +0.547 ns
at ss, hold +0.040 ns at ff, 992 slew and 7 capacitance misses at both
corners. The repair resized 182 instances and added 73 buffers and 7 hold
buffers::

    262 instances added, resized or moved, 160 nets touched, 80 wires destroyed

.. list-table::
   :header-rows: 1

   * - router iteration
     - 44b23c5, every net of a changed cell unrouted
     - 646d3d9, only nets whose pins changed
   * - 0
     - 21,887
     - 7,121
   * - 1
     - stopped
     - 2,946
   * - 4
     -
     - 1,263
   * - 8
     -
     - 663

Its antenna round then found 9 nets, added 42 diodes for 22 nets, and
restarted from 2,116. The rule cut the restart by a factor of three, but the
stage still ends far above the 284 that the routed database started from,
because iteration 0 of the router reworks every region that the new and
resized cells touch. The ECO stage therefore stays out of the build
(ECO=skip), and slew and capacitance stay open (limpet:electrical). What is
left to try is a repair that sizes drivers in place without new cells, or
repair before global route on estimates that include the antenna diodes.

Not checked: the repaired database of this trial was not extracted to the
end, nor run through sign-off.
