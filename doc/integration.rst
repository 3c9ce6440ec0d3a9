Limpet-CSP integration notes
============================

Limpet-CSP is one flat sky130hd block with ten SRAM macros, closed at
ss_100C_1v60 for setup and at ff_n40C_1v95 for hold, with 5% OCV. It runs on
three functional clocks and one scan clock, and has one active-low reset for
each functional clock. Its constraints are written by mode:
``constraints/func.sdc`` for operation and ``constraints/shift.sdc`` for scan
shift. Both name only ports and leaf pins, so they read the same on the
flat netlist and on the routed layout. The ports and registers are described
in Limpet-CSP interface.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 50

   * - clock
     - period
     - setup uncertainty
     - mode
     - relation
   * - clk_core
     - 13.333 ns
     - 0.40 ns
     - func
     - ADC word clock from the capture block
   * - clk_cfg
     - 26.667 ns
     - 0.80 ns
     - func
     - clk_core divided by two in the chip clock unit, timed with clk_core
   * - clk_host
     - 20.000 ns
     - 0.60 ns
     - func
     - asynchronous to clk_core and clk_cfg
   * - scan_clk
     - 40.000 ns
     - 1.20 ns
     - shift
     - the only clock in shift

Hold uncertainty is 0.05 ns on every clock.

- clk_cfg must rise with every second rising edge of clk_core at the block
  boundary. We time clk_cfg to clk_core paths as single-cycle synchronous
  paths with no offset between the two pins, so any offset that the chip
  clock unit leaves comes straight off their setup or hold slack. Both clocks
  should come from one source over matched routes.
- In the SDC clk_cfg is entered as 26.666 ns, exactly twice clk_core. With
  the rounded 26.667 ns the timer would find edges 1 ps apart between the two
  clocks and time paths against them.
- The clk_cfg and clk_core trees share no buffer inside the block. The short
  paths between them carry about 0.39 ns of hold requirement at ff, so hold
  buffers are expected there.
- Each functional clock enters through its own ``limpet_clock_mux``
  (u_mux_core, u_mux_cfg, u_mux_host), which selects scan_clk while
  scan_mode is 1.

Clock insertion
---------------

The clk_core tree is built to reach every flop and SRAM clock pin within
3.5 ns at ss with OCV, to match the capture block's tree. The clk_cfg and clk_host trees are
built to clk_core's mean insertion. Port budgets count from the mean clock
arrival at the block's registers, so a neighbour whose tree also has about
3.5 ns of insertion sees the budgets below unchanged.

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

Skew is held to 0.6 ns in clk_core and 0.5 ns in the other trees. The five
gate outputs lie within 0.3 ns of one another.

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

- In func the reset pins carry no input delay. Each is bounded by
  set_max_delay -ignore_clock_latency to one period of its own clock from the
  pin (13.333, 26.666 and 20.0 ns), with no hold check, so that it is
  buffered and timed.
- The transmitter must be released with rst_core_n. The dwell counter runs
  freely from the first clk_core edge at which rst_core_n is sampled high, and
  cycle 0 of every dwell must start period 0 of sequence A (Limpet-CSP
  interface, Dwell schedule and the switch selects). A transmitter released
  by another reset, or by the same reset on another edge, shifts every dwell
  and mixes the two sequences in the summed periods.
- While scan_mode is 1 the synchronizers are bypassed, and each reset pin
  drives its registers' clears directly.

Port budgets
------------

The budgets below are the time outside the block, counted from the mean
clock arrival. Minimum delays are 0 ns.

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

Result FIFO crossings
---------------------

clk_host and clk_core meet only in the result FIFO: its Gray pointers, the
reset bridges and handshake flags of its two sides, and the FIFO words that
the host side reads under a synchronized pointer. Every path between the two
clocks is bounded by set_max_delay -ignore_clock_latency to 13.333 ns, one
clk_core period, so that the pointer bits arrive within a cycle of one
another. Their hold checks are removed, and there are no clock groups.

Scan and modes
--------------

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
       and the regional gates' test enables. scan_en is timed like any other
       input. Every port has 16 ns (40% of the period) outside the block.

- There are at most eight chains of at most 1,000 flops. A chain stays in one
  clock domain or crosses with a lockup latch, and none ends on a
  synchronizer's first stage.
- scan_in[7:0] and scan_out[7:0] stand in the RTL, with scan_out tied low. They
  are connected only when the chains are stitched after placement. Until then
  their paths, and whether the scan outputs have a delay, cannot be judged.
- The tester must hold scan_mode steady through a shift sequence, and may
  toggle scan_en on scan_clk.

SRAM views
----------

The eight sky130_sram_1kbyte_1rw1r_32x256_8 and two
sky130_sram_2kbyte_1rw1r_32x512_8 macros have a typical view only (TT,
1.8 V, 25 C), which serves at both sign-off corners. Their own delays carry a
10% derate early and late, in place of the 5% on cells and nets.
Every figure that rests on these views is an estimate:

- setup and hold slack at the macro pins, and the read paths from port 1,
  whose data leaves after the falling edge;
- the macros' clock pin loads in the insertion and skew figures;
- the IR drop, which takes 8 mW for each averaging macro and 3 mW for each
  corner-turn macro.

The views limit the slew on the address and mask pins (addr0, addr1,
wmask0) to 0.04 ns, which no cell meets. The constraints set a design slew
limit of 0.5 ns, the limit that the same views give the macros' other
inputs, and the flow and sign-off hold those pins to it.
