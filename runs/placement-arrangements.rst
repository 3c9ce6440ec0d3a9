Placement of the two macro arrangements
=======================================

Both runs start from the same netlist at LAGS = 16 (58,767 cells, 478,170 um2 of cells before scan) and the same
outline, 2,080.58 x 1,487.84 um of core (ratio 1.40) in a die of 2,099.90 x 1,504.16 um. At 48% by the
specification's measure (cells over core less macros) the core is 3.096 mm2, and the macros take 2.095 mm2 of it.
Each run used 4 threads, `func.sdc` at ss_100C_1v60, timing-driven global placement, `repair_design` and detailed
placement. Figures that involve a macro rest on its typical view with a 10% derate and are estimates.

Arrangements
------------

The ring as first planned does not fit. Between a north row of 397.5 um macros with a 45 um strip above it and a
south row of 416.54 um corner-turn macros with a 45 um strip below it, only 592 um of height is left, so each side
holds one turned averaging macro (479.78 um tall with 35 um above and below), not three. We placed the eighth
averaging macro on top of the fourth in the south centre, write face to read face 60 um apart, and put the clock hub
in the logic above the pair. The ring then needs 1,467.6 um of core height, which the 48% outline gives.

- ring: set 0 along the north edge (MX, read faces south), corner-turn macros in the south corners and `avg_mem[4]`
  between them, `avg_mem[7]` on `avg_mem[4]`, `avg_mem[5]` (R270) and `avg_mem[6]` (R90) on the west and east sides
  with their read faces inwards. The hub sits at (1,026, 989).
- rows: set 0 along the north edge (MX), set 1 along the south edge (R0), both read faces inwards, and the
  corner-turn macros at both ends of the middle band. The hub sits at the die centre (1,025, 757).

Every macro face that looks at the core edge has a 45 um strip of rows in front of it, macros stand 35 um apart where
side pins meet and 60 um apart where faces meet, and the gaps carry soft placement blockages.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ring
     - rows
   * - cells at global placement (um2, with scan flops and taps)
     - 581,547
     - 581,547
   * - density that the placer had to raise its 0.62 target to
     - 0.69
     - 0.72
   * - design area after repair (with macros)
     - 2,789,501 um2, 90%
     - 2,789,872 um2, 90%
   * - legalization: largest move, HPWL growth
     - 656 um, 16%
     - 1,055 um, 20%
   * - peak density in 100 um bins, bins over 80%
     - 1.00, 29
     - 0.91, 51
   * - clk_core WNS / TNS at ss (ns)
     - -2.28 / -8.26 (9 endpoints)
     - -2.54 / -1,683 (1,122 endpoints)
   * - clk_host WNS (ns)
     - +3.89
     - -1.82
   * - worst read path, macro to capture bank (ns)
     - +2.32
     - +2.13
   * - worst enable path, sequencer to gate (ns)
     - +10.21
     - +11.14
   * - clk_core pin to root mux, root mux to farthest gate (um)
     - 1,027 and 45
     - 1,025 and 51
   * - global route
     - still in its overflow iterations
     - still in its overflow iterations

Worst paths at ss after placement:

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - End
     - Slack (ns)
     - Failing endpoints
   * - ring
     - ``corr_data[253]``
     - ``corr_data[269]``
     - -2.28
     - 8
   * - ring
     - ``u_dop.take_lag[*]``
     - ``dop_unfilled``
     - -0.24
     - 1
   * - rows
     - ``u_out.u_fifo.read_binary_core[5]``
     - ``u_out.u_fifo.memory[11][27]/DE``
     - -2.54
     - 1,067
   * - rows
     - ``res_ready``
     - ``res_data[8]``
     - -1.82
     - 3
   * - rows
     - ``u_dop.take_lag[*]``
     - ``dop_unfilled``
     - -0.99
     - 38
   * - rows
     - ``u_dop.take_link[*]``
     - ``u_dop.xform_unfilled[4]``
     - -0.46
     - 17

The ring's worst path ends in an ``o21ai_0`` that drives 0.08 pF at a 4.16 ns slew (3.36 ns of delay). The
legalizer moves cells up to 656 um after ``repair_design`` has run, and nothing repairs the stretched nets. With a
normal last stage the path would meet by about 0.8 ns. In rows the FIFO's write enables, decoded from the pointers, fan out to every word and are spread across the
middle band.

Diagnosis
---------

The 48% outline leaves too little room once scan, taps and repair are in. Scan replacement adds 68,800 um2 (14%),
because `scan_replace` takes the twins with an inverted output, and the timing-driven placer and `repair_design`
then add about 9,000 buffers for the design-wide 0.5 ns slew limit. The placeable area between the macros, their
halos and the channel blockages is about 850,000 um2, so the cells start at 68 to 71% and end near 82%, well past
the 68% at which this kit last routed.

The first attempt with the clock hub stopped in detailed placement (DPL-0036): 14 flops of `u_dop.buffer` and
`res_data` found no free site within the legalizer's default reach of 500 sites and 100 rows. Doubling the reach to
1,000 by 200 um legalized every cell, at the cost of the long moves in the table.

An earlier ring run without the hub reached its reports and stopped there with STA-0341, because `place.tcl` was
edited while OpenROAD was still reading it, a command at a time. Its placement showed the same crowding (design area
2,802,611 um2).

We recommend the ring. It meets the read and enable paths with the same margin as rows, keeps clk_host clean,
fails on 9 endpoints against 1,125, and has fewer crowded bins. Both need more room than the 48% outline gives.

Not checked
-----------

Global routing of both placements was still running when this was written, so overflow is not yet known. It
routes the unbuffered gated clock nets (up to 2,370 pins) as ordinary nets, which adds congestion that the tree
will not have.

Clock tree, routing, hold after the tree and the shift mode were not run. Scan chains are not stitched, so the scan
data and enable pins are left open.
