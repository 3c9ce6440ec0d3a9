Fourth pass: make signoff of 646d3d9
====================================

``make signoff THREADS=8 ECO=skip`` ran from a clean clone of 646d3d9 in
3 hours 12 minutes. It carries every change since the third pass: the met4
half-track phase of the turned corner-turn macros, placement wire
capacitance scaled to extraction, the drawn SRAM input gate areas, the
clk_cfg window in the SDC, the first trunk inverter beside the pin, the
balance on global routes, hold repair on the route estimate, and the
incremental antenna round. The ECO stage was skipped.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis, floorplan, grid
     - 2
     - 62,623 cells and ten macros
   * - global placement and repair
     - 19
     - 
   * - scan, tree, shift hold
     - 8
     - tree slack +0.74 ns setup, +0.09 ns hold (placement estimates)
   * - global route
     - 7
     - no overflow; +0.35 ns setup, +0.07 ns hold after 2 hold buffers;
       clk_core estimated at 3.33 ns; 2,713 diodes and 183 jumpers
   * - first detailed route
     - 82
     - 40,322 violations after iteration 0, 3,981 after 3, 123 after 9
   * - antenna round
     - 15
     - 68 nets, 195 diodes, 126 nets rerouted; 3,623 after iteration 0,
       284 at the end, 1 antenna net
   * - fill, GDS, views
     - 7
     - every view check passes
   * - sign-off and our own scripts
     - 53
     - below

Sign-off
--------

The run said SIGNOFF FAIL with 19 checks passed; failed: slack, clocks,
record; open: mutants, routing, antenna, drc, lvs, electrical, goals.

- slack failed only because its pending row had nothing left to cover:
  setup is met at every corner (+0.170 ns worst) and hold too (+0.055 ns).
  The row is removed.
- record failed because the figures moved (setup -0.488 to +0.170 ns, cell
  area 632,390 to 676,960 um2, power 176.4 to 181.0 mW). A ``signoff run
  --record`` on the same build, with the renewed pending list, wrote
  runs/signoff.csv and said SIGNOFF OPEN with 20 checks passed; open:
  mutants, routing, antenna, drc, lvs, clocks, electrical, goals.
- clocks failed on clock slew at tt, a new miss::

      fail slew/func/tt_025C_1v80: 183.62 ps (at most 150), u_avg.sample[34]$_DFF_P_/CLK; 108 of 8992 pins over

  The leaf buffer of that flop, clkbuf_leaf_8_clk_avg (clkbuf_16), drives
  14 sample flops spread over 368 x 117 um beside the west ADC pins. Leaf
  clusters may be 300 um across, and the leaf split halves a leaf by its
  count of sinks only. It is listed as limpet:clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - third pass (8276a9d)
     - fourth pass (646d3d9)
   * - setup, func, ss
     - -0.488 ns, 7 endpoints
     - +0.170 ns
   * - hold, ff
     - +0.089 ns
     - +0.055 ns
   * - slew pins over the limit at ss / tt / ff
     - 10,145 / 969 / 249
     - 1,086 / 98 / 14
   * - capacitance pins over at ss
     - 106
     - 9
   * - router's violations at the end of the stage
     - 1,444
     - 284
   * - sign-off's routing check, by rule / shorts
     - 948 / 196
     - 153 / 26
   * - kit's DRC deck
     - 172
     - 20 (10 m1.2, 6 m2.2, 4 m4.1)
   * - LVS shorts
     - 29
     - 16
   * - antenna nets
     - 5
     - 1
   * - clk_core insertion at ss (our clock report)
     - 3.521 ns
     - 3.407 ns
   * - static IR drop, worst rail
     - 0.536%
     - 0.55% (VPWR, 9.87 mV)
   * - power
     - 176.4 mW
     - 181.0 mW

The electrical check also lists 13 AXI input ports that meet logic without
a buffer (port_buffers). That item was not read in the third pass's record,
and the flow puts no buffer on its input ports.

Our own scripts
---------------

- scan shift: 8 of 8 chains; four-state reset: 2,640 passed; gating on the
  RTL: 14 of 14 (the script of 646d3d9).
- clock report, both modes: 11 of 11 and 2 of 2 pass. clk_core 3.407 ns at
  ss (min 2.948, mean 3.137), skew 0.458 ns; clk_cfg 0.403, clk_host 0.092,
  scan_clk 0.459 ns; gate spread 0.172 ns; gated share 97.6%. At ff
  clk_core reaches 1.442 ns.
- utilization: 28.1% against 48%, failed.

After the run, the scripts of 40b0f52 ran on the same build: the gating
simulation on its final netlist passed 17 of 17 (worst restart 2 cycles,
112 records and 13,536 words), and the clock report split the insertion::

    func clk_core ss stages: trunk 0.651 (budget 0.6), root mux 0.448 (budget 0.8)
    func clk_core ss stages: ungated            gate   -   tree 2.234 (budget 1.8), total 3.333 at loss_words[13]$_SDFF_PP0_
    func clk_core ss stages: u_gate_avg         gate 0.498 (budget 0.5), tree 1.721 (budget 1.3), total 3.318 at u_avg.sample[34]$_DFF_P_
    func clk_core ss stages: u_gate_cal         gate 0.611 (budget 0.5), tree 1.697 (budget 1.3), total 3.407 at u_cal.entry[19].next[11]$_DFFE_PP_
    func clk_core ss stages: u_gate_dop         gate 0.441 (budget 0.5), tree 1.823 (budget 1.3), total 3.362 at u_dop.capture[16]$_DFF_P_
    func clk_core ss stages: u_gate_corr        gate 0.613 (budget 0.5), tree 1.545 (budget 1.3), total 3.257 at u_corr.pair_minus_neg[0][0]$_DFF_P_
    func clk_core ss stages: u_gate_out         gate 0.531 (budget 0.5), tree 1.547 (budget 1.3), total 3.177 at u_out.u_fifo.memory[24][0]$_DFFE_PP_

The trunk came down from 0.963 to 0.651 ns with the inverter beside the
pin. The trees, which hold the balance buffers, stay over their 1.3 ns, and
the mux under its 0.8 ns, so the total meets 3.5 ns with 0.09 ns to spare.

Routing left over
-----------------

Of the router's 284 violations, 144 lie at the turned corner-turn macros'
side-face pins (128 met4 spacing) and 137 in the dense logic between
(900, 900) and (1,200, 1,200) um. Every LVS short and all DRC violations
but the four m4.1 lie in that dense logic. Both are the causes on record
since the second pass; the half-track phase and the drawn SRAM gate areas
cut the counts, and neither is gone.

Not checked: the ECO stage did not run in this build (ECO=skip); its trial
on this routed database is in runs/eco-stage.rst.

Fixes after the run
-------------------

Two misses have a cause in the flow, and both fixes were run through the
tree stage on the fourth pass's global placement (6 threads), not routed:

- place.tcl puts a buf_4 on every data input port (buffer_ports). It
  inserted 46, where a first trial without a named cell took the delay cell
  clkdlybuf4s15_1.
- the leaf split also halves a leaf whose sinks span more than 250 um (half
  perimeter). It halved 186 leaves against 173, the averaging branch's
  latest sink came 0.18 ns sooner (1.985 against 2.163 ns below the mux on
  the route estimate), and the Doppler branch, which sets the balance
  target, 0.05 ns later (2.299 against 2.252), so the next build's insertion
  should land near 3.45 ns against 3.5. Setup at the tree stage was +0.50 ns
  and hold +0.10 ns (+0.74 and +0.09 in the fourth pass).
