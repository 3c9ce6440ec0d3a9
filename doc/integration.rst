Limpet-CSP integration notes
============================

Limpet-CSP is one flat sky130hd block of 2,307.36 x 1,700.00 um with ten
SRAM macros, closed at ss_100C_1v60 for setup and at ff_n40C_1v95 for hold,
with 5% OCV. It runs on three functional clocks and one scan clock, and has
one active-low reset for each functional clock. Its constraints are written
by mode: ``constraints/func.sdc`` for operation and ``constraints/shift.sdc``
for scan shift. Both name only ports and leaf pins, so they read the same on
the flat netlist and on the routed layout. The ports and registers are
described in Limpet-CSP interface.

The clock insertion table below comes from the eighteenth pass (eb2cc72)
and its hand-off views, made with ``make views`` from that build's final
database. The port diode count comes from the twenty-first pass (HEAD's
flow, Runs, twenty-first pass). The pin positions, the clock pin loads,
the models' clock tree paths and the IR drop come from the eleventh pass
(036b504, the release build) and its views. The other positions
and delays come from the third pass (8276a9d) and were not refreshed. A
later build moves them, and its own views replace these figures.

Pins
----

Every signal pin lies on the outline, on the edge that the design
specification gives it (Limpet-CSP design specification, Floorplan). Pins
on the west and east edges are met3 shapes of 0.80 x 0.30 um, and pins on the
south and north edges are met2 shapes of 0.14 x 0.485 um. Coordinates are
pin centres from the block's lower-left corner, along the edge.

The block's met3 tracks start 0.71 um above its lower edge at the kit's
0.68 um pitch, not at the kit's 0.34 um, so that they run through the
centres of the turned corner-turn macros' side pins, and the west and east
pins lie on them. A chip on the kit's met3 grid should place the block at
y = 0.31 + 0.68k um, where the block's pins fall on the chip's tracks.

Each edge's pins are spread over the stretches that no macro closes off,
which gives the groups below. Within a stretch the pin placer orders them by
wire length, not by index, so the order of a bus's bits must be taken from
the abstract.

.. list-table::
   :header-rows: 1
   :widths: 8 8 16 68

   * - edge
     - layer
     - span (um)
     - pins, in order of rising coordinate
   * - west
     - met3
     - 443.39 to 510.71
     - 30 adc_data bits at a 2.04 um pitch, with clk_core at 457.67,
       scan_clk at 478.07 and rst_core_n at 504.59 between them, then
       adc_valid at 510.71
   * -
     -
     - 1,196.15 to 1,263.47
     - the other 34 adc_data bits
   * - north
     - met2
     - 82.57 to 2,226.17
     - sw_sel[7] at 82.57, sw_sel[6:5] at 634.57 and 636.87, sw_sel[4:3] at
       1,117.57 and 1,119.87, sw_sel[2:1] at 1,671.87 and 1,674.17, sw_sel[0]
       at 2,226.17
   * - east
     - met3
     - 443.39 to 510.71
     - four res_data bits, then clk_host at 482.15, rst_host_n at 484.19,
       res_valid at 486.23, res_ready at 488.27 and res_last at 490.31, then
       ten res_data bits
   * -
     -
     - 1,196.15 to 1,230.83
     - the other 18 res_data bits
   * - south
     - met2
     - 31.97 to 82.57
     - cfg_araddr[10], rst_cfg_n at 34.27, clk_cfg at 36.57, the AXI valid
       and ready pins, then cfg_araddr[9:1] and cfg_araddr[11]
   * -
     -
     - 563.27 to 636.87
     - cfg_rdata[31:20], cfg_bresp, cfg_araddr[0] and cfg_awaddr
   * -
     -
     - 1,117.57 to 1,177.37
     - cfg_rdata[19:0], cfg_rresp and cfg_wdata[31:27]
   * -
     -
     - 1,671.87 to 1,731.67
     - cfg_wdata[26:0]
   * -
     -
     - 2,226.17 to 2,274.47
     - scan_en at 2,226.17, cfg_wstrb with scan_mode at 2,235.37 among them,
       scan_out[0] to scan_out[7] from 2,239.97 and scan_in[0] to scan_in[7]
       from 2,258.37, both at a 2.30 um pitch

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 11 11 9 57

   * - clock
     - period
     - setup uncertainty
     - mode
     - source and phase
   * - clk_core
     - 13.333 ns
     - 0.40 ns
     - func
     - ADC word clock from the capture block
   * - clk_cfg
     - 26.667 ns
     - 0.80 ns
     - func
     - clk_core divided by two in the chip clock unit, rising with every
       second rising edge of clk_core, timed with clk_core
   * - clk_host
     - 20.000 ns
     - 0.60 ns
     - func
     - from the host link, asynchronous to clk_core and clk_cfg
   * - scan_clk
     - 40.000 ns
     - 1.20 ns
     - shift
     - from the tester, the only clock in shift

Hold uncertainty is 0.05 ns on every clock.

- In the SDC clk_cfg is entered as 26.666 ns, exactly twice clk_core. With
  the rounded 26.667 ns the timer would find edges 1 ps apart between the two
  clocks and time paths against them.
- The clk_cfg and clk_core trees share no buffer inside the block. With the
  clk_cfg window below, a clk_core to clk_cfg path needs 0.75 ns of hold
  margin at ff, and the flow puts hold buffers on those paths.
- Each functional clock enters through its own ``limpet_clock_mux``
  (u_mux_core, u_mux_cfg, u_mux_host), which selects scan_clk while
  scan_mode is 1.

.. _clk-cfg-offset:

.. admonition:: clk_cfg offset at the boundary

   clk_cfg may reach its pin from 0.05 ns before to 0.70 ns after clk_core
   reaches its own. The late side is a divider flop in the chip clock unit
   whose clock-to-output is not matched on clk_core (0.20 ns at ff to
   0.65 ns at ss for a dfxtp_2 into a clock buffer), and the early side is a
   unit that matches it. Both sides allow 0.05 ns of mismatch between the two
   routes to the block. The functional SDC enters the window as inter-clock
   uncertainty, and each direction takes the side that hurts it:

   .. list-table::
      :header-rows: 1

      * - launch to capture
        - setup
        - hold
      * - clk_core to clk_cfg
        - 0.85 ns
        - 0.75 ns
      * - clk_cfg to clk_core
        - 1.10 ns
        - 0.10 ns

   A chip that cannot hold clk_cfg inside this window takes the difference
   straight off the slack of every path between the two clocks.

Clock insertion
---------------

The clk_core tree is built to reach every flop and SRAM clock pin within
3.5 ns at ss with OCV, to match the capture block's tree. The clk_cfg and
clk_host trees are padded towards clk_core's latest sink.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - stage of clk_core
     - budget at ss
   * - root mux
     - 0.8 ns
   * - trunk from the west pin to the hub
     - 0.6 ns
   * - regional gate
     - 0.5 ns
   * - local tree
     - 1.3 ns
   * - spare
     - 0.3 ns

The clock reports of the views give the insertion that was built. They time
the flat layout with its extracted parasitics and OCV, with a clkbuf_8
driving each clock pin as the SDCs assume, and count from that driver's
input.

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - sinks
     - ss min / mean / max
     - ff min / mean / max
   * - clk_core
     - func
     - 8,100
     - 3.046 / 3.167 / 3.498 ns
     - 1.120 / 1.176 / 1.322 ns
   * - clk_cfg
     - func
     - 827
     - 3.393 / 3.471 / 3.601 ns
     - 1.250 / 1.284 / 1.323 ns
   * - clk_host
     - func
     - 87
     - 3.627 / 3.660 / 3.722 ns
     - 1.329 / 1.339 / 1.356 ns
   * - scan_clk
     - shift
     - 9,014
     - 3.939 / 4.061 / 4.391 ns
     - 1.426 / 1.483 / 1.628 ns

These figures come from the eighteenth pass (runs/eighteenth-pass.rst,
eb2cc72), on the maximum RC at ss and the minimum at ff. The
neighbours' trees must match the mean column of their own clock. Port
budgets count from the mean clock arrival at the block's registers, so a
neighbour whose registers see the clock at the same time sees the budgets
below unchanged, and any difference comes off one side of every path
across the boundary. In the eighteenth pass clk_host's tree comes 0.493 ns
after clk_core's on average at ss, since the balance pads every branch
towards the latest clk_core sink and the ECO stage pads the clk_host tree
whole for scan_clk's skew. clk_core's maximum at ss is 3.498 ns, at
ct_mem[1]'s clk0. Skew is 0.452 ns in clk_core at ss (limit 0.6 ns), 0.209
and 0.095 ns in clk_cfg and clk_host, and 0.452 ns in scan_clk in shift
(limit 0.5 ns), and the five gate outputs lie within 0.181 ns of one
another at ss.

The clock pins' nets at ss on the eleventh pass's views' SPEF: clk_core drives 0.044 pF,
its first trunk inverter 20 um from the pin (0.139 ns of slew there behind
the SDC's clkbuf_8); clk_cfg 0.101 pF to its first trunk buffer; clk_host
0.097 pF to a clock buffer that the ECO stage put 487 um from the pin; and
scan_clk 0.184 pF. The chip's clock drivers must be sized for these loads,
because the block was closed with the edge of a clkbuf_8 at each pin.

Resets
------

Each reset is asserted asynchronously at its pin and released on the second
rising edge of its own clock after the pin rises, through
``limpet_reset_sync``. A reset of one domain alone leaves the others running,
with the outcomes given in Limpet-CSP interface, Clocks and resets.

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 58

   * - reset
     - domain
     - synchronizer
     - also reaches
   * - rst_core_n
     - clk_core
     - u_rst_core
     - the result FIFO's host side, through the core reset bridge on clk_host
   * - rst_cfg_n
     - clk_cfg
     - u_rst_cfg
     - the sequencer's abort, as a synchronous clk_cfg to clk_core path
   * - rst_host_n
     - clk_host
     - u_rst_host
     - the result FIFO's core side, through the host reset bridge on clk_core

No port takes a transfer while the logic behind it is in reset. The rules
for the first cycles after a release are those of Limpet-CSP interface,
Clocks and resets and Dwell schedule and the switch selects:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - after the pin rises
   * - rst_core_n
     - ADC samples are ignored while clk_core is in reset. Edge E is the
       first rising edge of clk_core at which rst_core_n is sampled high.
       sw_sel takes a new link's value on edge E + 1 + 1088k, and cycle c of
       dwell k ends with edge E + 2 + 1088k + c, so the first samples taken
       are those captured at edge E + 2. The first sweep starts in dwell 1 at
       the earliest. The configuration registers keep their values, and an
       AXI access during the reset is answered, with busy read as 0. On the
       result port a word on offer stays offered until the host takes it, an
       open record is closed by a trailer flagged aborted and lost, and the
       port then stays idle until both sides are out of reset.
   * - rst_cfg_n
     - cfg_awready, cfg_wready, cfg_arready, cfg_bvalid and cfg_rvalid fall
       with the pin and are 0 while clk_cfg is in reset, and every configuration register returns to its reset value.
       An AXI access may start in the first clk_cfg cycle after rst_cfg_n
       rises and is answered after the release edge. A running sweep is
       aborted and STATUS.aborted is set.
   * - rst_host_n
     - res_valid falls at once and stays 0 until both the clk_host and the
       clk_core sides are out of reset. The data words that the clk_core
       side drops from its open record are counted in LOSS.words, and words
       already in the FIFO or on offer are lost uncounted. STATUS.host_reset
       is set, and the next record sent is a whole one, header first. res_ready may be high in any cycle,
       and nothing is taken until res_valid rises.

- In func the reset pins carry no input delay. Each is bounded by
  set_max_delay -ignore_clock_latency to one period of its own clock from the
  pin (13.333, 26.666 and 20.0 ns), with no hold check, so that it is
  buffered and timed. The timing models carry this bound as a setup arc to
  the reset's own clock, and no hold arc.
- The transmitter must be released with rst_core_n. The dwell counter runs
  freely from edge E, and cycle 0 of every dwell must start period 0 of
  sequence A. A transmitter released by another reset, or by the same reset
  on another edge, shifts every dwell and mixes the two sequences in the
  summed periods.
- While scan_mode is 1 the synchronizers are bypassed, and each reset pin
  drives its registers' clears directly.

Port budgets
------------

In func the budgets below are the time outside the block, counted from the
mean clock arrival at the block's registers. Minimum delays are 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 10 34 10 14 32

   * - edge
     - ports
     - clock
     - delay
     - driver and load
   * - west
     - adc_data[63:0], adc_valid
     - clk_core
     - input 6.0 ns
     - sky130_fd_sc_hd__buf_2
   * - south
     - scan_in[7:0]
     - clk_core
     - input 5.333 ns
     - sky130_fd_sc_hd__buf_2
   * - north
     - sw_sel[7:0]
     - clk_core
     - output 6.7 ns
     - 20 fF
   * - east
     - res_ready
     - clk_host
     - input 9.0 ns
     - sky130_fd_sc_hd__buf_2
   * - east
     - res_data[31:0], res_valid, res_last
     - clk_host
     - output 9.0 ns
     - 10 fF
   * - south
     - cfg_* inputs (AXI4-Lite)
     - clk_cfg
     - input 10.7 ns
     - sky130_fd_sc_hd__buf_2
   * - south
     - cfg_* outputs (AXI4-Lite)
     - clk_cfg
     - output 10.7 ns
     - 10 fF
   * - west, south, east
     - clk_core, scan_clk, clk_cfg, clk_host
     -
     -
     - sky130_fd_sc_hd__clkbuf_8
   * - west, south, east
     - rst_core_n, rst_cfg_n, rst_host_n
     - none
     - bounded to one period of its own clock
     - sky130_fd_sc_hd__buf_2

scan_in reaches only the scan data pin of each chain's first flop, which the
timer checks in func as well. cfg_bresp[0] and cfg_rresp[0] are tied low,
and scan_out is held low by scan_mode in func.

In shift every output and every input but scan_mode and scan_clk, the
functional clock pins included, has 16 ns (40% of the scan_clk period)
outside the block, counted from scan_clk's mean arrival. scan_en is timed
like any other input.

Both SDCs take the mean arrival from ``at_mean_arrival``, which a helper
script of the sign-off tool defines (the SDCs source it), and which names the
register clock pin nearest the mean as each budget's reference pin. A chip
flow that reads the SDCs needs that script or the reference pins written out
by its own ``write_sdc``.

Result FIFO crossings
---------------------

clk_host and clk_core meet only in the result FIFO: its Gray pointers, the
reset bridges and handshake flags of its two sides, and the FIFO words that
the host side reads under a synchronized pointer. Every path between the two
clocks is bounded by set_max_delay -ignore_clock_latency to 13.333 ns, one
clk_core period, so that the pointer bits arrive within a cycle of one
another. Their hold checks are removed, and there are no clock groups.

Scan and test mode
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - mode
     - held
     - timing
   * - func
     - scan_mode = 0, scan_en = 0
     - The three functional clocks and the budgets above are timed.
       scan_out is held low by scan_mode.
   * - shift
     - scan_mode = 1
     - scan_clk at 25 MHz clocks every register through the three root muxes
       and the regional gates' test enables. scan_en is left free and timed.

The scan ports are scan_clk on the west edge and scan_mode, scan_en,
scan_in[7:0] and scan_out[7:0] on the south edge. The chains were stitched
after placement and ordered by placement. Chain k
runs from scan_in[k] to scan_out[k], and the scan-shift testbench passed all
eight on the eleventh pass's final netlist. scan_en is left free in shift, so
the shift SDC also times, on scan_clk, the functional paths that a capture
cycle uses.

.. list-table::
   :header-rows: 1

   * - chain
     - domain
     - flops
     - lockup latches
   * - 0 to 6
     - clk_core
     - 992 each
     - none
   * - 7
     - clk_core, then clk_cfg, then clk_host
     - 990
     - 2 (clk_core to clk_cfg, clk_cfg to clk_host)

- The result FIFO's storage (32 words of 33 bits, 1,056 flops) is on no
  chain. It is written and read only through the FIFO's pointers and word
  registers, which are on the chains.
- No chain ends on a synchronizer's first stage.
- The tester must hold scan_mode steady through a shift sequence, may toggle
  scan_en on scan_clk, and drives the resets on scan_clk, since they reach
  the clears directly. clk_core, clk_cfg and clk_host are not used in shift.

Power grid
----------

One supply pair, VPWR and VGND, feeds the cells and the macros. The block's
grid is met1 rails, met4 vertical straps at a 54.28 um pitch, and met5
horizontal strap pairs across the whole width. Each pair is a VGND strap and
a VPWR strap, 1.6 um wide with 1.8 um between them, and the pairs repeat
every 27.2 um. The VGND straps lie at y = 23.03 + 27.2k um and the VPWR
straps at y = 26.43 + 27.2k um (lower edges, k = 0 to 61), 62 straps on
each net.

The chip feeds the block at both ends of every met5 strap, where its ring or
grid meets the west and east edges, 124 points on each net. A chip met5 grid
that runs across the block must lie on the block's straps, net for net.

The specification's limit for static drop is 3% of the supply on each rail,
from the chip's supply to any cell. In a hierarchy the drop in the chip's
grid and the drop inside the block add, so the limit is shared out between
the two levels. We take 1.0% (18 mV) for the block, from its strap ends to
its cells, which leaves 2.0% (36 mV) to the chip from its supply to the ends
of the block's straps. The eleventh pass measured 0.562% (10.1 mV) static drop
in the block with its strap ends held at the supply, so the block's share
keeps 0.44% of room for the macro power, which is an estimate.

Abstract and keep-outs
----------------------

The abstract is written by OpenROAD's write_abstract_lef with every layer
that holds a shape obstructed over the whole outline, and then edited:

- nwell, pwell, li1 and met1 to met4 are obstructed from edge to edge, so the
  chip routes nothing over the block below met5.
- The VPWR and VGND pins are the whole met5 straps, where the tool wrote only
  1.6 um squares at their ends.
- met5 has no obstruction, so the chip's met5 may run between the strap
  pairs, at met5 spacing from the straps.

The block's met5 holds nothing but the straps: the GDS's met5 is the same
area as the abstract's supply pins. The block asks for no halo. Its rows stop
9.66 um inside the west and east edges and 8.16 um inside the south and north
edges.

The abstract carries no antenna figures. Its inputs drive gates inside the
block, and only 3 of the 239 signal pins (adc_data[60], cfg_araddr[8] and
clk_cfg) have a diode on their net inside the block, so a chip net that
ends on a block input can break the antenna rule in the GDS while the
chip's antenna check passes. The chip's antenna repair must treat every
block input as a gate.

Inside the block, the eighteenth pass's GDS breaks the antenna rule on nine
nets that check_antennas passed, counted on the drawn metal and gates
(Runs, nineteenth pass), and is not fit to hand off. In the twenty-first
pass's layout check_antennas finds no net over the ratio with a gate area
of 0.06 um2 at every SRAM input, standing for the macros' inner wiring,
and the diode counted by its diffusion alone; that GDS was not measured
with the macros' inner wiring itself.

Views
-----

``make views`` writes the views to ``build/flow/views`` from the final
database and the GDS, and checks them (``flow/views_check.py``). None of
them is committed.

.. list-table::
   :header-rows: 1
   :widths: 20 34 18 28

   * - view
     - made by
     - corner and mode
     - resting on the SRAMs' typical view
   * - ``limpet.gds``
     - make gds (KLayout, the kit's cell and SRAM GDS), copied
     - all
     - none
   * - ``limpet.lef``
     - flow/abstract.tcl
     - all
     - none
   * - ``limpet.v``, ``limpet_power.v``
     - flow/view_netlist.tcl, write_verilog without and with supply pins
     - all
     - none
   * - ``limpet_ss.spef``, ``limpet_tt.spef``, ``limpet_ff.spef``
     - flow/view_parasitics.tcl, OpenRCX with the kit's rules for each RC
       corner
     - ss on maximum RC, tt on nominal, ff on minimum
     - none
   * - ``limpet_ss.lib``
     - flow/views.tcl, alone in its session
     - ss_100C_1v60, func
     - the clock tree paths (the macros' clock pins count as sinks)
   * - ``limpet_tt.lib``
     - flow/views.tcl, alone in its session
     - tt_025C_1v80, func
     - none, the view is at its own corner
   * - ``limpet_ff.lib``
     - flow/views.tcl, alone in its session
     - ff_n40C_1v95, func
     - the clock tree paths
   * - ``func.sdc``, ``shift.sdc``
     - copies of the constraints
     - both modes
     - none
   * - ``clock_func.rpt``, ``clock_shift.rpt``
     - flow/clock_report.tcl on the final database and the ss and ff SPEFs
     - ss and ff, each mode
     - insertion and skew, through the macros' clock pins

- The kit has OpenRCX rules for a minimum, a nominal and a maximum RC corner.
  Each timing corner has its own SPEF: ss is extracted on the maximum, tt on
  the nominal and ff on the minimum, with the cut resistances of the kit's
  technology LEF. The ECO stage extracts ss and ff the same way. Builds
  before 4cb5129 used one nominal SPEF for every corner, which put clk_core's
  latest sink at ss 0.09 ns earlier than the maximum RC does (tenth pass).
- Each timing model is written in an OpenROAD session that has only its own
  corner loaded, because with several corners the fast model takes the slow
  corner's clock-to-output and hides hold misses.
- The models stand for func. scan_mode and scan_en are held at 0, so they
  have no arcs, nor do scan_clk, scan_out, cfg_bresp[0] and cfg_rresp[0].
  Every data input has setup and hold arcs to its clock, every reset a setup
  arc, every output a clock-to-output arc, and each clock pin its minimum and
  maximum clock tree path. No port arc reaches a macro pin. Shift has no
  model, and is timed flat from the netlist and the SPEF.
- The models hold no OCV derate, no clock uncertainty and no port budget.
  write_timing_model sets them aside, and the chip applies its own.
- The models are written with an ideal edge at every input, because
  write_timing_model would count the SDC's driving cells into every arc and
  the chip adds its own drivers' delay into the pins' capacitance. At
  clk_core this also leaves out part of the first trunk stage, which is
  slower behind a real edge. In the third pass, against models written with the SDC's clkbuf_8,
  the models' clk_core tree reads 0.557 ns shorter at ss and 0.222 ns at ff.
  About 0.37 and 0.18 ns of that is the driver's own delay, and the rest,
  about 0.19 and 0.05 ns, is the slower first stage. Read from the models,
  setup at the block's outputs is therefore up to 0.19 ns optimistic at ss
  and hold at its inputs up to 0.05 ns optimistic at ff. The chip should
  keep that margin there or time those paths flat.

.. list-table::
   :header-rows: 1

   * - clock tree path in the models, rising edge
     - ss min / max
     - tt min / max
     - ff min / max
   * - clk_core
     - 2.70 / 3.26 ns
     - 1.53 / 1.88 ns
     - 1.02 / 1.24 ns
   * - clk_cfg
     - 2.89 / 3.12 ns
     - 1.63 / 1.76 ns
     - 1.08 / 1.17 ns
   * - clk_host
     - 3.07 / 3.26 ns
     - 1.71 / 1.81 ns
     - 1.13 / 1.20 ns

SRAM views
----------

The eight sky130_sram_1kbyte_1rw1r_32x256_8 and two
sky130_sram_2kbyte_1rw1r_32x512_8 macros have a typical view only (TT,
1.8 V, 25 C), which serves at ss and ff as well. Their own delays carry a
10% derate early and late, in place of the 5% on cells and nets. Every
figure at ss and ff that rests on these views is an estimate:

- setup and hold slack at the macro pins, and the read paths from port 1,
  whose data leaves after the falling edge
- the macros' clock pin loads in the insertion and skew figures, and in the
  models' clock tree paths
- the IR drop, which takes 8 mW for each averaging macro and 3 mW for each
  corner-turn macro

The views limit the slew on the address and mask pins (addr0, addr1,
wmask0) to 0.04 ns, which no cell meets. The constraints hold them to the
design slew limit of 0.75 ns in both modes, and sign-off checks that. The
0.5 ns that the macros are given here is no constraint: the flow's ECO
stage gives every such pin over 0.45 ns on its extraction of the routed
database a buffer of its own, where a free site lies within 100 um of the
pin, and the pins are measured after sign-off on sign-off's own extraction
in both modes (``tests/macro_slew``, run by
``make signoff``). In the eighteenth pass the worst was 0.449 ns (addr1[7]
of ct_mem[0]) and no pin was over 0.5 ns.
