Placement closure of the ring
=============================

The ring was run again from synthesis with the RTL in which the result FIFO's space checks come from registers and
the Doppler cell match is computed a stage earlier. Later changes to `limpet.sv`, `limpet_out.sv` and
`limpet_out_fifo.sv` were not run. At LAGS = 16 synthesis gives 62,546 cells and 494,762 um2 of cells, 8,990 of them
flops. The floorplan sizes the core from that area at 47.8% (2,092.08 x 1,496.00 um), and every run used 8
threads, `func.sdc` at ss_100C_1v60 and ideal clocks. Figures that involve a macro rest on its typical view with a
10% derate and are estimates.

The earlier ring run missed clk_core by 2.28 ns on 9 endpoints. Its worst path ended in an ``o21ai_0`` whose output
net the legalizer had stretched by up to 656 um after `repair_design`, and nothing repaired it afterwards.

Changes
-------

- Scan flops. `scan_replace` is gone from the floorplan. A short odb script there rebuilds each flop on its Q-only
  scan twin under the same name, so the reset synchronizer and synchronizer flops keep their names. SCD takes the
  flop's own Q. SCE is left open for the chain stitching, which connects it to `scan_en`, and `check_place.tcl`
  accepts open SCE pins. A tie cell on SCE would only be removed again by the stitching, and one shared tie net to
  9,000 pins would be buffered by repair. The script stops on any flop master that it has no twin for.
- Macros. `settings.tcl` lists the orientation of each macro by arrangement in `macro_orientation`, and the
  floorplan takes it from there. Soft blockages now cover every gap under 70 um (`channel_width`), the limit that the
  floorplan check applies. The old reach of 61 um missed the three gaps of 64 um.
- Global placement is a stage of its own (`4_1_gpl.odb`), with one site of padding to the right of every cell. The
  padding spreads the free space among the logic, where the later repair puts its buffers, and detailed placement
  drops it.
- Tie cells. Synthesis leaves one tie-high and one tie-low cell for the whole die. Their nets reach SRAM control
  pins and constant outputs on every side at up to 4.5 ns of slew, and `repair_design` leaves tie nets alone, so
  `repair_tie_fanout` now gives each load its own tie cell (52 low, 44 high).
- After the first legalization, `repair_design` and `repair_timing -setup` run on the legal placement, and a second
  legalization places the new and resized cells.
- Both placement stages end with `global_connect`, because the cells that repair adds had no supply connections.
  `check_place.tcl` found 57,118 such pins on the global placement, and the placed database of this run lacks them
  too. The check now reads its database from `PLACED_DB`, accepts an endpoint that a path delay exception times (the
  first flop of each reset synchronizer), and checks the grid with `-floorplanning`, since cells are not yet on their
  rows at global placement.

Scan flops
----------

.. list-table::
   :header-rows: 1

   * - Synthesized flop
     - Count
     - Scan twin
     - Area added per flop (um2)
   * - ``dfxtp_1``
     - 4,218
     - ``sdfxtp_1``
     - 6.26
   * - ``edfxtp_1``
     - 4,182
     - ``sedfxtp_1``
     - 6.26
   * - ``dfrtp_1``
     - 578
     - ``sdfrtp_1``
     - 6.26
   * - ``dfstp_1``
     - 12
     - ``sdfstp_1``
     - 7.51

All 8,990 flops were replaced, and flop area grew from 224,801 to 281,057 um2 (56,256 um2). With the twins that
`scan_replace` took (``sdfrbp_1`` and ``sedfxbp_1`` for the reset and enable flops), the same netlist would have grown
by 68,920 um2. That figure is computed from the cell areas and was not run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - earlier ring run (old RTL)
     - this run
   * - cells after synthesis
     - 58,767
     - 62,546
   * - density that the placer raised its 0.62 target to
     - 0.69
     - 0.74 (with the padding)
   * - area that timing-driven global placement added
     - not reported
     - 115,027 um2 (19.5%)
   * - design area after repair (with macros)
     - 2,789,501 um2, 90%
     - 2,799,110 um2, 89%
   * - first legalization: largest move, HPWL growth
     - 656 um, 16%
     - 683 um, 10%
   * - second legalization: largest move, HPWL growth
     - not run
     - 326 um, 0% (average 0.1 um)
   * - peak density in 100 um bins, bins over 80%
     - 1.00, 29
     - 0.95, 62
   * - clk_core WNS after the first legalization (ns)
     - -2.28
     - +0.78
   * - clk_core WNS / TNS at ss (ns)
     - -2.28 / -8.26 (9 endpoints)
     - +0.93 / 0
   * - clk_host WNS (ns)
     - +3.89
     - +4.08
   * - clk_cfg WNS (ns)
     - +4.83
     - +5.76
   * - hold at ff, ideal clocks (ns)
     - 0.00
     - -0.001 (``u_avg.sample[4]`` from ``adc_data[4]``)
   * - slew violations
     - not reported
     - 49
   * - cells after placement (without taps), scan flops
     - not reported
     - 75,730, 8,990
   * - global route overflow
     - not finished
     - 84,179 after 5 iterations

After the first legalization `repair_design` still found 122 slew and 2 capacitance violations, the nets that
legalization had stretched, and fixed them with 56 buffers and 82 resized cells. `repair_timing` then reported
``RSZ-0098 No setup violations found``. The repair after legalization gained 0.15 ns on clk_core. The rest of the
gain came with the new RTL, the smaller scan flops, the padding and the tie cells together, and was not split
further.

Crowding did not improve. Timing-driven global placement leaves 14,214 buffers for the 0.5 ns slew limit, which
raises the placer's own target to 0.88, and the legalizer still moves a few cells by up to 683 um. The cells now
fill about 85% of the free area before the clock tree, well past the 68% at which this kit last routed.

Worst paths
-----------

Worst setup path at ss into clk_core for each group of start points, a bus counting once:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
   * - ``u_corr.chip_window[3]``
     - ``u_corr.lane[11].part[1].half_sum[0][9]``
     - +0.93
   * - ``u_cal.unit[1].u_cmul.data_real_q[5]``
     - ``u_cal.unit[1].u_cmul.imag_low_q[23]``
     - +1.25
   * - ``u_cal.unit[1].u_cmul.data_real_q[2]``
     - ``u_cal.unit[1].u_cmul.imag_high_q[15]``
     - +1.95
   * - ``u_cal.unit[0].u_cmul.coef_diff_q[11]``
     - ``u_cal.unit[0].u_cmul.imag_high_q[23]``
     - +2.54
   * - ``u_corr.lane[14].part[1].half_sum[0][11]``
     - ``u_corr.lane[14].part[1].term[10]``
     - +2.71
   * - ``avg_mem[3]`` read port (``dout1[7]``)
     - ``u_corr.capture_data[103]``
     - +2.90

The worst path has 19 logic cells and 16 repair buffers, and the buffers take 6.0 of its 11.5 ns. Eleven of them
drive one to three loads and were added by timing-driven global placement while the cells were still spread, so
they are worth removing before the repair after the clock tree. No RTL path limits the clock at placement. The
worst clk_host path runs from ``res_ready`` to ``res_data[8]`` (+4.08 ns), and the worst clk_cfg path from ``busy``
to ``cfg_coef[127]`` (+5.76 ns).

.. code-block:: text

   u_corr.lane[11].part[1].half_sum[0][9]$_DFF_P_/D  data arrival time   11.540
                                                     data required time  12.471
                                                     slack (MET)          0.931
   RSZ-0098 No setup violations found
   peak 0.95, bins over 80%: 62

Global route
------------

The trial leaves out the seven nets over 100 pins, which are the clock nets still without a tree: the five gated
clocks (up to 2,370 pins), ``clk_cfg_root`` (825) and the read clock of ``avg_mem[0]`` (213). The largest net
routed is ``clk_host_root`` with 88 pins. With the trial's layer adjustments (0.45, 0.35, 0.1 and 0.1 on met1 to
met4) the router was still in its overflow iterations after 25 minutes, at 30 of 50, and was stopped there. A
second trial on the same database with 5 overflow iterations ended after 2 minutes with this report:

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacity
     - Demand
     - Usage
     - Overflow
   * - met1
     - 144,059
     - 151,751
     - 105.3%
     - 41,222
   * - met2
     - 182,799
     - 161,796
     - 88.5%
     - 24,766
   * - met3
     - 195,893
     - 156,471
     - 79.9%
     - 13,348
   * - met4
     - 128,842
     - 76,418
     - 59.3%
     - 4,843
   * - total
     - 651,593
     - 546,436
     - 83.9%
     - 84,179

On those routes clk_core reads -1.22 ns (TNS -12.80 ns) at ``u_corr.lane[12].part[1].half_sum[0][9]``. Met1 is
asked for more than its derated capacity, so this placement will not route. It needs more free area, or fewer of
the repair buffers, rather than more repair.

CI
--

`make ci-place` runs synthesis, floorplan, grid and global placement, then `check_place.tcl` on `4_1_gpl.odb`. On
8 threads synthesis took 1.8 minutes, floorplan and grid 0.4, and global placement with the check 16.2 (timed with
`make ci-place` on the later RTL, where the check passed), so about 18.5 minutes from a clean folder. The other CI
steps took 3 s (model), under 1 s (reset X), 55 s (gating), 109 s (the early sign-off run, SIGNOFF PARTIAL with 5
checks passed) and 5 s (floorplan check), and earlier sign-off runs took about 8 minutes for bench, coverage and
mutants. CI as a whole takes about 30 minutes.

Not checked
-----------

- Of the 49 slew violations, 14 are on the `scan_mode` and `scan_en` nets, up to 2.36 ns. Both are constant under the
  functional mode's case analysis, so repair leaves them. The rest exceed the 0.5 ns limit by at most 0.17 ns and
  appeared with the second legalization, after the last repair.
- Clock tree, hold after the tree, detailed routing and DRC were not run. The hold figure is from ideal clocks.
- `tests/floorplan/check.tcl` on the global placement (`4_1_gpl.odb`) fails two items, so `make ci` stops at its last
  step. It counts a chain as stitched when any SCD is driven by a cell other than a tie cell, so with SCD on the
  flop's own Q its chain item fails. Its utilization reads 51.4% (51.1% on the later RTL) against a band of 45 to
  51%, because it counts the cells that timing-driven placement resized (6,821) at their new size. The same check
  passed on the floorplan at 47.8%.
- The place stage was run twice on the same global placement. The first run, without the tie cells, had the same
  slacks and density, with slew violations up to 4.5 ns on the SRAM control pins.
