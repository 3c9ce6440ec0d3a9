Limpet-CSP design specification
===============================

Limpet-CSP is the real-time correlator, calibration and Doppler block of the
UWB MIMO channel sounder receiver. It takes eight complex 4-bit samples per
clk_core cycle, averages 16 periods of each sequence of a 256-chip Golay
pair, correlates the averages into a 256-lag complex impulse response,
removes the system response with an 8-tap complex FIR, corner-turns 32
selected cells over 16 snapshots for a 16-point Doppler DFT, and streams every
result to the host link on a 32-bit valid/ready port. It is one flat level,
``limpet``, in sky130hd with ten of the kit's SRAM macros, closed at
ss_100C_1v60 for setup and ff_n40C_1v95 for hold with 5% OCV. The ports,
registers and records are given in Limpet-CSP interface.

Dwell schedule
--------------

A link dwell is 34 periods of 32 cycles, 1,088 cycles. The dwell counter
``dwell_cycle`` runs from 0 to 1087 and wraps, freely from the release of
rst_core_n. Period 0 is the prefix of A, periods 1 to 16 are summed, period
17 is the prefix of B and periods 18 to 33 are summed.

The three stages of the data path work on three links at once:

.. list-table::
   :header-rows: 1

   * - dwell
     - averager
     - correlator
     - calibration and output
   * - n
     - link n into set X = n mod 2
     - link n-1 from set Y
     - link n-1, tail of link n-2 in cycles 0 to about 40

Link tag
~~~~~~~~

Every link carries a tag of 36 bits from the sequencer through the
correlator and the calibration FIR to the Doppler engine and the output.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [3:0]
     - link
     - index in the link table
   * - [11:4]
     - select
     - sw_sel value of the link
   * - [31:12]
     - sweep
     - sweep number since run was set; snapshot = sweep mod 16, frame = sweep / 16
   * - [32]
     - damaged
     - adc_valid was low in a summed period
   * - [33]
     - sweep_done
     - last link of a complete sweep
   * - [34]
     - run_end
     - no further link follows this one
   * - [35]
     - aborted
     - the link was cut by an abort

Arithmetic
----------

Samples are 4-bit two's complement, I in the low nibble. A cycle with
adc_valid low contributes 0 to the sums.

Averager
~~~~~~~~

For each sequence the averager sums 16 periods, x[n] = sum over p of s_p[n],
n = 0..255, separately for I and Q. The sum of 16 values in -8..7 lies in
-128..112, so it fits 8 bits without overflow. Averaging macro m (m = 0..3 of
a set) holds samples 2m and 2m+1 of each group of eight. Word w holds chips
8w + 2m and 8w + 2m + 1 of A for w = 0..31, and of B at w + 32, as
{Q[2m+1], I[2m+1], Q[2m], I[2m]} from bit 31 down to bit 0.

Golay pair
~~~~~~~~~~

With k = (k7 ... k0) in binary and s(k) = k0k1 xor k1k2 xor ... xor k6k7,
chip k of A is (-1)^s(k) and chip k of B is (-1)^(s(k) xor k7). The sum of
the two cyclic autocorrelations is 512 at lag 0 and 0 elsewhere.

Correlator
~~~~~~~~~~

h[l] = sum over k = 0..255 of x_A[(k + l) mod 256] a[k] + x_B[(k + l) mod 256] b[k]

for l = 0..255, separately for I and Q. The magnitude is at most
512 x 128, so h fits 18 bits.

Calibration FIR
~~~~~~~~~~~~~~~

y[L] = sum over t = 0..7 of c[t] h[(L + t) mod 256], complex, with c[t] from
COEF[t]. The sum is kept exactly in 38 bits. The output is
(y + 2^(shift-1)) >> shift for shift > 0 and y for shift = 0, with an
arithmetic shift, saturated to -32768..32767 in I and Q separately.

Doppler DFT
~~~~~~~~~~~

For cell c the entries of snapshots s = 0..15 form x_s. The engine computes

X[k] = sum over s of x_s (wr[sk mod 16] + j wi[sk mod 16]), k = 0..15,

with wr[m] = round(16384 cos(2 pi m / 16)) and wi[m] = round(-16384 sin(2 pi m / 16)),
rounded half away from zero. The sum is kept exactly in 36 bits, and the
result is (X + 2^17) >> 18, saturated to 16 bits in I and Q.

Result FIFO depth
-----------------

The worst burst into the FIFO with a host that never stalls comes at a link
boundary at LAGS = 16. The FIR needs h[L + 7] for y[L], so 23 outputs of
link n remain after its last pass (handed over at cycle 1033) and the last
one leaves at cycle 45 of the next dwell. The first output of link n+1 leaves
at cycle 113, so the gap between the two link records is about 67 cycles.
Into it go the trailer of link n, up to three cell records of 18 words and
the header of link n+1, 56 words at up to one word a cycle (75 Mwords/s). The
host takes 50 Mwords/s, so in the 747 ns of the burst it removes about 37
words and 19 are left. The synchronizers hide up to three cycles of each
clock from the other side, about four more words, and one entry is always
kept for a trailer. That is about 24 entries, and we use 32, the next power of
two. At LAGS = 32 link words come at 37.5 Mwords/s, below the host's rate,
and the gaps are longer.

Three cell records a gap, not two, are needed by the Doppler schedule. With a
one-link table a frame completes every 16 dwells, and its transform starts
only after the zero-fill of its last snapshot, so the first gap after it is
lost. At two records a gap the 32 records would need all 16 remaining gaps
of the next frame, which then completes while the last two are still to be
sent (bench ``workload``, two frames back to back, failed that way). At three
a gap they need 11.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - relation
   * - clk_core
     - 13.333 ns
     - 0.40 ns
     - ADC word clock
   * - clk_cfg
     - 26.667 ns
     - 0.80 ns
     - clk_core divided by two outside the block, rising together with it,
       timed synchronously
   * - clk_host
     - 20.000 ns
     - 0.60 ns
     - asynchronous to both
   * - scan_clk
     - 40.000 ns
     - 1.20 ns
     - shift only

Hold uncertainty is 50 ps on every clock. The modes are ``func`` and
``shift``. In shift, scan_mode = 1 is the only case analysis, the clock mux at
each root selects scan_clk and every clock gate passes the clock through its
test enable (scan_en). In func both scan_mode and scan_en are held at 0.

Each domain has its own active-low reset, asserted asynchronously and
released through ``limpet_reset_sync`` on the second rising edge of its
clock. Flops whose outputs cross between clk_cfg and clk_core (every
configuration register, and busy, the STATUS flags and the counters in the
sequencer) take a second output of the synchronizer whose assertion is also
on a clock edge, so these flops only change on a timed edge. That output
comes from a second two-flop chain whose first stage also clears at the pin
and whose last stage has no clear. It falls on the first edge after the pin
falls and rises with the other output on the second edge after the pin
rises, so a pulse too short for any edge to see still resets the domain for
one cycle. The AXI handshake outputs are gated with the
asynchronous output, so they fall with the pin. The reset
synchronizers are bypassed while scan_mode is 1. The outcome of each reset
alone is given in Limpet-CSP interface. The order used at the result FIFO
when one side is reset (stop the other side, drain, clear, release, allow)
follows the one in the TileLink RegisterCrossing change.

clk_host crossings are the result FIFO's Gray pointers, its data read by the
host side and the reset-crossing flags, all through two-flop synchronizers
and bounded by set_max_delay without clock groups. clk_cfg to clk_core paths
are single-cycle synchronous paths. The two trees share no path inside the
block, so their hold needs buffers (DR-18).

The chip clock unit may leave clk_cfg from 0.05 ns ahead of to 0.70 ns behind
clk_core at the block's pins. The late side is an unmatched divider flop
(clock-to-output 0.65 ns at ss and 0.20 ns at ff for a dfxtp_2 into a clock
buffer), the early side a unit that matches it, and both allow 0.05 ns of
route mismatch. The timing between the two clocks carries that window as
inter-clock uncertainty: 0.85 ns setup and 0.75 ns hold from clk_core to
clk_cfg, 1.10 ns setup and 0.10 ns hold from clk_cfg to clk_core.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - job
   * - sequencer
     - ``limpet_seq``
     - clk_core, ungated
     - dwell counter, sweep state, sw_sel, link tags, set selects, region
       enables, abort, busy, STATUS, LOSS and SWEEPS
   * - averager
     - ``limpet_avg``
     - averaging gate
     - capture register, its own capture bank, read-add-write into set X
   * - correlator
     - ``limpet_corr``
     - correlation gate
     - its own capture bank, Golay chip window, LAGS lag accumulators
   * - calibration
     - ``limpet_cal``, ``limpet_cal_cmul``
     - calibration gate
     - pass window, held first lags, cyclic 8-tap complex FIR, rounding
   * - Doppler engine
     - ``limpet_dop``, ``limpet_dop_dft``
     - Doppler gate
     - cell match, corner-turn writes, zero-fill, in-place 16-point DFT,
       cell record reads
   * - output
     - ``limpet_out``, ``limpet_out_fifo``
     - output gate, clk_host
     - record framing, holding buffer, result FIFO, reset crossings
   * - configuration
     - ``limpet_cfg``
     - clk_cfg
     - AXI4-Lite slave and registers
   * - wrappers
     - ``limpet_sram_avg``, ``limpet_sram_ct``, ``limpet_clock_gate``,
       ``limpet_clock_mux``, ``limpet_sync``, ``limpet_reset_sync``
     -
     - kit macros and cells behind one interface each

Every transfer between regions is a valid/ready pair, and the top level
qualifies both valid and ready with the enables of both regions. The
downstream side is always ready when the upstream offers, by the schedule
below, and an assertion in each unit checks that no offered transfer waits.

Schedule in the dwell
---------------------

Cycle numbers are dwell cycles at LAGS = 16. Cycle d ends with the edge at
which its samples are captured.

.. list-table::
   :header-rows: 1

   * - unit
     - event
     - cycles
   * - averager
     - read of the running sum (read_en high)
     - 63 to 542 and 607 to 1086
   * -
     - write (write_en high), set select delayed with the data
     - 34 to 545, 578 to 1087, 0 and 1 of the next dwell
   * -
     - pipeline from read port to write port
     - 3 cycles
   * - correlator
     - reads of set Y, 16 passes of 64 cycles
     - 4 to 1027
   * -
     - handoff of pass p to the calibration
     - 73 + 64p, the last at 1033
   * - calibration
     - first output (lag 0) of the link
     - 113
   * -
     - last output (lag 255)
     - 45 of the next dwell
   * - output
     - link record, one data word every four cycles
     - header at 113, trailer after cycle 45 of the next dwell
   * -
     - cell records, at most three in a gap
     - between the trailer of a link record and the next header

A word of the calibration output reaches the result FIFO in the same cycle
when no cell record is being written. Otherwise it waits in the holding
buffer of (18 LAGS + 63) / 64 + 1 entries (6 at LAGS = 16) until the cell
record ends. The latency from the start of a link's dwell to its trailer is
2,232 cycles (bench ``workload``), and a link record leaves every 1,088
cycles.

The correlator starts when it sees corr_run in cycle 3, reads words 0 to 31
(A) and 32 to 63 (B) of all four macros of set Y for each pass, and forms the
LAGS + 7 chips of its window from the closed form of the Golay pair. A term
takes four pipeline stages (capture, pair sums, per-lag select and add,
term), then the accumulator. The accumulators hold the pass's results in the
cycle of the handoff and take the first term of the next pass one edge later,
so no cycle is lost between passes.

The calibration takes each pass into a window of LAGS + 7 entries and keeps
lags 0 to 6 of the link for the end. It computes LAGS/8 complex products a
cycle with three real multiplications each, in a four-stage multiplier, then
sums, accumulates, shifts and rounds. It computes one output in 64/LAGS cycles
and is busy 64 of every 64 cycles while a link is in progress, so each pass
lands exactly as the previous window finishes.

The Doppler engine writes each matched output into the filling corner-turn
macro. At the last output of a sweep it zero-fills every cell that received no
value in that snapshot. After snapshot 15 the macros swap, and the full one
is transformed cell by cell: 16 reads into a buffer, then 16 bins of 16
terms, written back over the inputs through the macro's idle write port,
about 277 cycles a cell and 8,900 a frame. The twiddle table satisfies
W[m + 4] = -j W[m], so each term is the input turned by a multiple of a
quarter turn and added into one of four sums, and the bin is formed from
those sums with the constants 15137, 6270 and 11585 by shifted additions. The
result is the same, bit for bit, as the direct sum. A cell's record is read
through port 1 once its own bins are written back, and record reads take
priority over buffer loads. With a one-link table a frame lasts 17,408 cycles
and its 32 records leave in 11 of the 16 gaps of the next frame.

Clock gating
------------

The sequencer owns one enable flop per region. The edge that ends cycle t
reaches a region when its enable is 1 during cycle t, and the enable follows
the request of the cycle before, so a region gets its clock back in the
second cycle after a request, within the three cycles allowed. The enable
drives the gate's GATE pin directly.

.. list-table::
   :header-rows: 1

   * - region
     - request
     - idle window
   * - averaging
     - the schedule (cycles 31 to 543 and 575 to 1087 of an averaged link)
       or the averager still busy with its write tail
     - cycles 3 to 31 and 547 to 575, and every dwell without a link
   * - correlation
     - cycles 2 and 3 of a dwell with a link to correlate, then its own busy
       until the last handoff
     - cycles 1035 to 1087 and 0 to 2
   * - calibration
     - the two cycles ahead of each handoff, then its own busy until the last
       output of the link is taken
     - cycles 47 to 72
   * - Doppler
     - calibration busy, or its own busy (input pending, zero-fill, a frame
       being transformed, unsent cell records)
     - whenever the calibration and the Doppler engine are both idle
   * - output
     - calibration busy, Doppler busy, or its own busy (a record open, words
       held, a loss event not yet reported)
     - whenever nothing is pending

Stops drain first. A region lets its busy fall only when its pipeline is
empty, and the upstream unit offers nothing to a region whose request is
low. An unsent cell record counts as Doppler work, so the corner-turn macros
keep their clock until the output has read them. During an abort every
enable is held on. Event pulses from a gated region into the sequencer are
counted only when that region's clock ran on the edge that began the cycle.

The ungated branch of clk_core serves the sequencer, the reset synchronizers,
the core side of the FIFO's reset crossings and both clock pins of the eight
averaging macros, whose accesses are stopped by their chip selects (the top
level qualifies them with the region enables). The corner-turn macros are
clocked by the Doppler gate.

Result FIFO reset crossings
---------------------------

Each side of the result FIFO closes at once when its own reset is asserted
and tells the other side through synchronizers on an ungated clock. The core
side sees the closed flag after two stages and opens its writes two cycles
later, while the read pointer reaches its space check in three, so it never
writes against a pointer from before the reset.

- On a host reset a flop pair on the ungated clk_core, reset by the host
  reset, closes the core side and clears its pointers. The core side drops
  the rest of any open record, counts each dropped data word, and opens its
  writes once it sees the host side closed.
- On a core reset a flop pair on clk_host closes the host side's reads. The
  host side clears its read pointer and shows itself closed, lets its offered
  word go, and closes an open record with its own trailer (kind from the
  header it passed, aborted and lost, the count of data words it sent). The
  drain reads no FIFO entry, so the core side may already write the next
  record. The host side reads again once the core side is out of reset and
  open.
- The host side cannot know a link's damaged flag, so its own trailer carries
  damaged = 0.

The order (stop the other side, drain, clear, release, allow) is the one of
the TileLink RegisterCrossing change.

Memories and read capture
-------------------------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - use
   * - avg_mem[0..3] (set 0), avg_mem[4..7] (set 1)
     - sky130_sram_1kbyte_1rw1r_32x256_8, 479.78 x 397.50 um
     - port 0 writes (averager), port 1 reads (averager's running sum or the
       correlator)
   * - ct_mem[0..1]
     - sky130_sram_2kbyte_1rw1r_32x512_8, 683.10 x 416.54 um
     - port 0 writes (corner-turn, DFT results), port 1 reads (DFT buffer,
       cell records)

The macros register their inputs on the rising edge and drive read data
after the following falling edge. The kit's typical view gives 0.34 to
0.48 ns from the falling edge, and its simulation model 3 ns. A capture flop
on the next rising edge therefore has half a period (6.67 ns) less the
macro's delay, the 2:1 set mux and the wire. We put no other logic in that
path, and the averager and the correlator each place their own capture bank
next to the read ports. The macros have a typical view only, so every figure
that rests on them is an estimate and carries a 10% derate in timing.

Port 0 is used only for writes (write mask all ones) and port 1 only for
reads. The averager and the correlator never read the same set in one
cycle, which an assertion checks, and the averager reads a word three cycles
before it writes it back, so no read meets a write of the same word.

Clock insertion budget
----------------------

The clk_core insertion delay must stay within 3.5 ns to every flop and SRAM
clock pin at ss with OCV. We budget 0.8 ns for the clock mux at the root,
0.6 ns for a trunk of about 1 mm from the west pin to the clock hub near the
die centre, 0.5 ns for the regional gate, 1.3 ns for the tree below it, and
keep 0.3 ns spare. The five gates stand side by side in the hub with matched
loads, so that their outputs agree within 0.3 ns. The clk_cfg and clk_host
muxes stand beside them, are fed from scan_clk over matched routes, and their
trees are built to clk_core's mean insertion, because in shift mode scan_clk
runs through all three trees and is held to 0.5 ns of skew.

The corner-turn macros' four clock pins lie 1.0 to 1.4 mm from the hub, at
the west and east ends of the middle band, behind the Doppler gate. They get
no tree. A buffer beside the gate drives one chain of four clkinv_16 to each
pin, with at most 600 um of wire a stage, since a tree with two loads a node
took 0.5 ns a level over that distance and made these pins the latest sinks
of clk_core. Each chain runs down or up from the hub to the line of its
pin's face point and then along it, the L-shaped way that crosses no macro,
with its inverters evenly spaced.

Size
----

The planned size is the measured one: 62,623 standard cells and ten macros
at LAGS = 16, with 8,990 flops (runs/README.rst). The RTL mended since gives
62,446 (``make synth`` of 2c0683f). The requirements' figure of
about 38,000 cells was an estimate, and the first synthesis at LAGS = 16 gave
59,841 cells and at LAGS = 32 94,081 (runs/synthesis-lags.rst), so LAGS is
16. The sign-off limit of 76,000 cells, twice the estimate, is a ceiling on
synthesis, because synthesis settings alone move the count by about half. The
counts per unit come from a separate hierarchical synthesis and add up to
about 69,000, because flat synthesis shares logic across units.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - estimate
   * - correlator
     - 21,293
     - 14,000
   * - calibration (two complex multipliers of 9,709)
     - 26,393
     - 7,000
   * - Doppler engine
     - 9,957
     - 4,000
   * - configuration
     - 6,361
     - 3,500
   * - output
     - 3,980
     - 2,500
   * - averager
     - 1,820
     - 2,500
   * - sequencer
     - 1,215
     - 800

The calibration FIR is the largest overrun. At LAGS = 16 it needs two complex
multiply-accumulates a cycle to keep pace, six 19 x 17 multipliers with
three real products each, and the delay-oriented mapping that the 13.3 ns
period needs at ss roughly doubles the cell count of a multiplier against an
area mapping (the area changes much less). The synthesis maps 8,962 flops
against about 6,500 planned.

Floorplan
---------

The specification's outline follows from a starting utilization of 48%, the
synthesized standard-cell area over the core less the macros' footprint, at
a width to height ratio of about 1.4. With 493,192 um2 of cells and
2.095 mm2 of macros that core is 2,091.16 x 1,496.00 um. It does not route.
Placement fills about 80% of the free area between the macros, and even at
40% a full global route ends with 51,438 overflows, most of them nets that
cross the macros because the channels between them are full
(runs/routability-trial.rst). Two more arrangements at 48%, every macro
upright with the corner-turn pair beside the Doppler logic, and every macro
on the perimeter around one piece of logic, overflow as well, with met1 or
met2 demand at or over the layer's capacity (runs/outline-upright.rst,
runs/outline-island.rst). The macros block met1 to met3 and most of met4,
and the north row spans the core from edge to edge, so every channel width
follows the core width.

The outline is therefore set by a starting utilization of 30%, which gives
the core's width, 2,288.04 um. Its height is the least that the band
arrangement needs, 1,683.68 um, above the 1,634.72 um that 30% gives at a
ratio of 1.4, because the gaps above and below the corner-turn macros take
the 60 um face gap (below). The core is 3.852 mm2 (28.1% by the
specification's measure), in a die of 2,307.36 x 1,700.00 um
(3,922,512 um2), at a ratio of 1.36. The 48% target stays open in the
pending list.

The flow uses the band arrangement (flow/floorplan.tcl, ARRANGEMENT=band).
Set 0 runs along the north edge and set 1 along the south edge, read faces
inwards, and the corner-turn macros stand turned on the west and east edges
of the middle band, read faces inwards, so that the logic between the rows is
one piece with no macro inside it.

.. list-table::
   :header-rows: 1

   * - instances
     - place
     - orientation
   * - avg_mem[0..3] (set 0)
     - north row, read faces south
     - MX
   * - avg_mem[4..7] (set 1)
     - south row, read faces north
     - R0
   * - ct_mem[0], ct_mem[1]
     - west and east edges of the middle band, read faces inwards, port 0's
       select, clock and address pins south
     - MXR90, R90

- Every row macro has a 73.6 um gap on both sides, since both of its sides
  hold pins, and no row macro is flush with the core edge. The gaps carry
  soft placement blockages.
- The gaps above and below each corner-turn macro are face gaps of at least
  60 um (69 and 65 um as built): the macro's address and select pins look at
  an averaging macro's read face across them, and every west port reaches
  the logic through the two on the west side. Their rows are cut, so they
  carry wires only. At 35 um global route overflowed there.
- A macro face that looks at the core edge has a 35 um strip in front of it
  that carries wires only: the floorplan cuts its rows away. Placed there,
  the configuration block and the port logic sent their nets across the
  macros to the logic in the middle. A pin band stays along the face, two
  rows deep (15 um wide beside a turned macro), under a placement blockage
  until global route, and holds only the antenna diodes and buffers of that
  face's inputs: an SRAM input counts 0.06 um2 of gate, and its wire runs
  over the macro on met4.
- The upright macros' top edge stands 0.6 um above a 6.9 um routing-cell
  line, and the met5 straps' phase (15.67 um) puts the turned macros' top
  edge there as well, so that the routing cell holding a macro's north pins lies outside
  its blockages.
- The met3 tracks start 0.71 um above the die's lower edge, not at the
  kit's 0.34 um, so that a track runs through the centre of every side-face
  pin of the turned macros.
- Pins are spread over the stretches of each edge that no macro within
  60 um closes off, so that each opens onto a gap.
- The clock hub (the three root muxes and the five regional gates) sits in
  the middle of the band, and its cells are fixed during global placement.
- Pins: clk_core, scan_clk, rst_core_n and adc_* on the west edge, sw_sel on
  the north, clk_host, rst_host_n and res_* on the east, clk_cfg, rst_cfg_n,
  cfg_* and the scan ports on the south. Signals use met1 to met4, and met5
  carries power.

The ring of the architecture (set 0 north, the corner-turn macros and one
averaging macro south, two turned averaging macros on the sides and the
eighth stacked on the fourth in the south centre) and the rows arrangement
(set 0 north, set 1 south, corner-turn macros at both ends of the middle
band) were placed and routed for comparison. At 30% the ring's global route
ended with 12,777 overflows at best: its centre stack left one bridge for all
traffic between the west and east halves, and the configuration port's pins
lay behind ct_mem[0]. The band with a logic strip behind each row ended with
12,935, on the configuration registers' nets that crossed the south row. With
the strips kept for wires the rows arrangement needed 19% more wire than the
band and ended with 17,779, and the band with 2,186, which the pin-cell
alignment then took to 198. With 35 um strips and the channels beside the
corner-turn macros kept for wires the band ends with 362, most of them in the
south-west channel beside ct_mem[0]; every west port reaches the logic
through that channel or the one above the macro. An east arrangement with
both corner-turn macros on the east edge opened the west edge but walled off
the east half and ended with 19,083. With the face gaps beside the
corner-turn macros the band routes with no overflow
(runs/routability-trial.rst).

At 48% both arrangements were crowded. Placement started at 68 to 71% of the
area left free between the macros, halos and channel blockages, and ended
near 85% after scan replacement and repair, well above the 68% at which this
kit has routed.

Power grid
----------

The grid is met1 rails, met4 vertical straps at 54.28 um and met5 horizontal
strap pairs at 27.2 um, starting 15.67 um above the core's lower edge, that run
over the macros onto their met4 supply pins.
One supply pair (VPWR and VGND) feeds cells and macros. The block is fed at
both ends of every met5 strap on the west and east edges, 124 points on each
net, which the flow writes out for sign-off as the power sources. The static
drop limit is 3% per rail, with 8 mW for each averaging macro and 3 mW for
each corner-turn macro added to the simulated power.

Scan
----

There are eight chains of at most 1,000 flops, ordered by placement. A chain
stays in one clock domain or crosses with a lockup latch, and none ends on a
synchronizer's first stage. The reset synchronizers are bypassed while
scan_mode is 1. Flops are replaced by their Q-only scan twins after the
floorplan, the chains are stitched after placement, and until then scan_out
is tied low and gated by scan_mode in the RTL.

The netlist has 8,990 flops, and eight chains of 1,000 cannot hold them all.
The result FIFO's storage (32 words of 33 bits, 1,056 flops) therefore stays
out of scan. It is written and read only through the FIFO's pointers and
word registers, which are on the chains, so its faults are tested through the
FIFO's function and not by shift. The other 7,934 flops make seven clk_core
chains of 992 and one chain of 990 that runs from clk_core into clk_cfg and
clk_host through two lockup latches (flow/scan_stitch.tcl, chains.rpt).
