Limpet-CSP interface
====================

Limpet-CSP takes eight complex samples per clk_core cycle from the ADC capture
block, drives the RF switch selects, is configured over a 32-bit AXI4-Lite
slave on clk_cfg and sends every result as a record on a 32-bit valid/ready
stream on clk_host. This note gives everything that is seen at the ports and
registers. The schedule and the arithmetic behind the results are in the
design specification (Limpet-CSP design specification).

Ports
-----

All ports are active high unless the name ends in ``_n``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - port
     - dir
     - width
     - clock
     - function
   * - clk_core
     - in
     - 1
     -
     - ADC word clock, 75 MHz
   * - rst_core_n
     - in
     - 1
     - async
     - reset of the clk_core domain
   * - adc_data
     - in
     - 64
     - clk_core
     - eight samples, sample k in bits [8k+7:8k], I in the low nibble, Q in
       the high nibble, two's complement, sample 0 first in time
   * - adc_valid
     - in
     - 1
     - clk_core
     - adc_data holds samples in this cycle
   * - sw_sel
     - out
     - 8
     - clk_core
     - switch selects of the current link, registered
   * - clk_cfg
     - in
     - 1
     -
     - configuration clock, 37.5 MHz, clk_core divided by two
   * - rst_cfg_n
     - in
     - 1
     - async
     - reset of the clk_cfg domain
   * - cfg_awaddr, cfg_awvalid, cfg_awready
     - in, in, out
     - 12, 1, 1
     - clk_cfg
     - AXI4-Lite write address channel
   * - cfg_wdata, cfg_wstrb, cfg_wvalid, cfg_wready
     - in, in, in, out
     - 32, 4, 1, 1
     - clk_cfg
     - AXI4-Lite write data channel
   * - cfg_bresp, cfg_bvalid, cfg_bready
     - out, out, in
     - 2, 1, 1
     - clk_cfg
     - AXI4-Lite write response channel
   * - cfg_araddr, cfg_arvalid, cfg_arready
     - in, in, out
     - 12, 1, 1
     - clk_cfg
     - AXI4-Lite read address channel
   * - cfg_rdata, cfg_rresp, cfg_rvalid, cfg_rready
     - out, out, out, in
     - 32, 2, 1, 1
     - clk_cfg
     - AXI4-Lite read data channel
   * - clk_host
     - in
     - 1
     -
     - result stream clock, 50 MHz, asynchronous to clk_core
   * - rst_host_n
     - in
     - 1
     - async
     - reset of the clk_host domain
   * - res_data
     - out
     - 32
     - clk_host
     - result word
   * - res_valid
     - out
     - 1
     - clk_host
     - res_data and res_last are offered
   * - res_last
     - out
     - 1
     - clk_host
     - the offered word is the trailer of a record
   * - res_ready
     - in
     - 1
     - clk_host
     - the host link block takes the offered word
   * - scan_clk
     - in
     - 1
     -
     - scan shift clock, 25 MHz
   * - scan_mode
     - in
     - 1
     - static
     - 1 in scan test, 0 in functional operation
   * - scan_en
     - in
     - 1
     - scan_clk
     - shift enable of the scan chains and test enable of the clock gates
   * - scan_in
     - in
     - 8
     - scan_clk
     - chain inputs
   * - scan_out
     - out
     - 8
     - scan_clk
     - chain outputs, 0 while scan_mode is 0

The AXI4-Lite protection signals (AWPROT, ARPROT) are not implemented and
every access is treated alike.

Clocks and resets
-----------------

clk_cfg is clk_core divided by two in the chip clock unit, and its rising
edges coincide with every second rising edge of clk_core at the block
boundary. Paths between the two are timed as synchronous paths. clk_host is
asynchronous to both. scan_clk clocks every flop while scan_mode is 1, and
is not used otherwise.

Each domain has its own active-low reset. Assertion is asynchronous at the
pin. Inside, each reset is released on the second rising edge of its own
clock after the pin rises, and flops whose outputs cross between clk_cfg and
clk_core also see the assertion only on a rising edge of their own clock.
A reset of one domain alone leaves the other domains running, with the
outcomes below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - outcome
   * - rst_core_n
     - The sweep, every record in flight in clk_core and the STATUS flags
       and counters are cleared. The dwell counter restarts. On the result
       port, a word that is being offered stays offered until the host takes
       it. If a record is open at that point (a word without res_last has
       been taken since the last trailer), one trailer with the aborted and
       lost flags and res_last follows. The port then stays idle until both
       sides are out of reset. The configuration registers keep their
       values, and an AXI access during the reset is answered, with busy
       read as 0. If run is still 1, a new sweep, numbered 0, starts in
       dwell 1.
   * - rst_cfg_n
     - Every configuration register returns to its reset value and the AXI
       port accepts nothing while the reset lasts. A sweep counts as running
       while STATUS.busy is 1. If a sweep is running, it is aborted: averaging stops at once, a record that has started is
       closed at once by a trailer with the aborted flag, records not yet
       started are not sent, a partly filled Doppler frame is discarded and
       busy falls once the output region is empty. STATUS.aborted is set.
       If the pin falls less than two clk_core periods before the edge
       that starts a dwell, that dwell's link may still start, and is then
       aborted, so sw_sel holds its value.
   * - rst_host_n
     - The result port drops res_valid at once and stays idle until both
       sides are out of reset. Every word that was waiting for the host is
       lost, and so is the rest of any record that was open on the clk_core
       side. The next record sent is a whole one, header first. The data
       words that the clk_core side drops from its open record are counted
       in LOSS.words, and words already in the FIFO or on offer are lost
       uncounted. STATUS.host_reset is set. A host reset that begins while
       clk_core is in reset sets no flag.

No port accepts a transfer while the logic behind it is in reset: cfg_awready,
cfg_wready, cfg_arready, cfg_bvalid and cfg_rvalid fall with rst_cfg_n and
are 0 while clk_cfg is in reset, res_valid is 0
while clk_host is in reset, and ADC samples are ignored while clk_core is in
reset. After rst_core_n rises, ADC samples are taken from the capture edge
that the dwell schedule below defines. An AXI access may start in the first
clk_cfg cycle after rst_cfg_n rises and is answered after the release edge.

Dwell schedule and the switch selects
-------------------------------------

The dwell counter runs freely from the release of rst_core_n. Let edge E be
the first rising edge of clk_core at which rst_core_n is sampled high. Cycle c
of dwell k (k = 0, 1, ...) is the clock period that ends with edge
E + 2 + 1088k + c, and the samples captured at that edge belong to it. sw_sel
takes the value of a new link on edge E + 1 + 1088k, the edge that starts
dwell k, so the first sweep after a reset starts in dwell 1 at the earliest.
The transmitter must be released with the same reset so that cycle 0 of every
dwell starts period 0 of sequence A.

A dwell of 1,088 cycles holds 34 periods of 32 cycles. Periods 0 and 17 are
the cyclic prefixes of sequences A and B and are discarded. Periods 1 to 16
(A) and 18 to 33 (B) are summed. In cycle c of a period, adc_data holds chips
8c to 8c + 7 of the sequence.

A sweep starts at the next dwell boundary after CONTROL.run is set while the
block is not busy, and steps through links 0 to SETUP.links - 1, one dwell
each, repeating while run stays set. A write of run, setting or clearing it,
counts at a dwell boundary when its handshake is at least one clk_core edge
before the edge that starts the dwell. When run is cleared, the link in its
dwell is finished and no further link starts. sw_sel holds the value of the
link in the current dwell and keeps its last value between sweeps. It is 0
after rst_core_n, and rst_cfg_n leaves it unchanged.

Registers
---------

Registers are 32 bits wide at word-aligned addresses. An address whose bits
[1:0] are not 00 is unmapped. Fields not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 10 56

   * - address
     - name
     - field
     - access
     - function
   * - 0x000
     - CONTROL
     - [0] run
     - RW
     - start sweeps while 1; clear to end them after the current link. A
       write of 1 while run is 1 changes nothing
   * - 0x004
     - STATUS
     - [0] busy
     - RO
     - a sweep runs or a record is still to be written to the result
       FIFO. It is also 1 for three clk_core cycles within the first eight
       after rst_host_n falls.
   * -
     -
     - [1] damaged
     - W1C
     - adc_valid was low in a summed period of some link
   * -
     -
     - [2] lost
     - W1C
     - a word or a whole record was dropped at the result FIFO
   * -
     -
     - [3] aborted
     - W1C
     - a sweep was aborted by rst_cfg_n
   * -
     -
     - [4] unfilled
     - W1C
     - a Doppler entry received no value in some snapshot
   * -
     -
     - [5] host_reset
     - W1C
     - the clk_host side of the result port was reset
   * - 0x008
     - LOSS
     - [15:0] words
     - RO
     - data words dropped at the result FIFO, saturating at 65535
   * -
     -
     - [31:16] records
     - RO
     - whole records dropped at the result FIFO, saturating at 65535
   * - 0x00C
     - SWEEPS
     - [15:0] count
     - RO
     - sweeps completed since run was last set, modulo 65536. It returns to
       0 when the first sweep after run is set starts
   * - 0x010
     - SETUP
     - [4:0] links
     - RW, locked
     - links in the table, 1 to 16; reset value 1
   * -
     -
     - [12:8] shift
     - RW, locked
     - right shift of the calibration output, 0 to 31
   * - 0x014
     - ID
     - [31:16] 0x4C43, [15:8] LAGS, [7:0] 0x01
     - RO
     - block code, lags per pass and revision
   * - 0x100 + 4i
     - LINK[i], i = 0..15
     - [7:0] select
     - RW, locked
     - sw_sel value of link i
   * - 0x200 + 4i
     - CELL[i], i = 0..31
     - [7:0] lag, [11:8] link
     - RW, locked
     - delay bin and link of Doppler cell i
   * - 0x300 + 4i
     - COEF[i], i = 0..7
     - [15:0] I, [31:16] Q
     - RW, locked
     - calibration tap h[i], two's complement

Every register resets to 0 except SETUP.links (1) and ID. Writing 1 to a W1C
bit clears it. Writing 1 to STATUS.lost also clears LOSS. A register marked
locked takes writes only while STATUS.busy and CONTROL.run are both 0, so it
cannot change between the write of run and the start of the sweep.

Access rules
~~~~~~~~~~~~

- A write needs cfg_wstrb = 0xF. A write with any other strobe, to an
  unmapped or read-only address, or to a locked register while busy returns
  SLVERR and changes nothing. SETUP.links outside 1 to 16 also returns SLVERR.
- A read of an unmapped address returns SLVERR with data 0. Every other read
  returns OKAY.
- CONTROL and STATUS take writes at any time, also while busy.
- The slave takes a write when both cfg_awvalid and cfg_wvalid are high, and
  raises cfg_awready and cfg_wready together for that cycle. It takes a new
  access only after the response of the previous one of the same kind has
  been accepted. Reads and writes are independent of each other.
- A read and a write handshaken in the same cycle are both served. If they
  name the same register, the read returns the value from before the write.
- Setting run while the block is still draining an earlier sweep starts the
  new sweep at the first dwell boundary after busy has fallen.

Records on the result port
--------------------------

Every result leaves as a record of a header word, data words and a trailer
word. Only the trailer carries res_last. Records never interleave.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - word
     - fields
   * - link header
     - [31:28] 0x1, [27:24] link, [23:16] sw_sel of the link, [15:0] sweep
       number since run was set, modulo 65536. The first sweep after run is
       set is number 0
   * - cell header
     - [31:28] 0x2, [23:16] cell (0 to 31), [15:0] frame number since run
       was set, modulo 65536. The frame of the first sweep after run is set
       is number 0
   * - data
     - [31:16] Q, [15:0] I, two's complement; lags 0 to 255 of a link
       record, bins 0 to 15 of a cell record
   * - trailer
     - [31:28] 0xF, [27:24] kind of the record (0x1 or 0x2), [16] damaged,
       [17] lost, [18] aborted, [19] unfilled, [8:0] data words sent in this
       record

A link record holds the calibrated impulse response of one link, 256 words in
lag order. It leaves while the link's calibration runs, one data word in
every 64/LAGS cycles. A cell record holds the 16-point Doppler spectrum of one
cell over one frame of 16 sweeps. Cell records leave in the gaps between link
records, at most three in a gap, in cell order. With no link record to
follow, at most three cell records leave in each dwell.

Flags:

- damaged: adc_valid was low in a summed period of the link (link records).
- lost: data words of this record were dropped at the result FIFO, or the
  record was cut by a reset.
- aborted: the record was cut by rst_cfg_n or rst_core_n.
- unfilled: in some snapshot of the frame the cell received no value and 0
  was stored for it (cell records).

Result FIFO and back-pressure
-----------------------------

The result FIFO holds 32 words. The word on offer is held in the port's
output register, apart from the 32 entries. The host may hold res_ready low
for any time.
A record is started only when two entries are free, one for its header and
one kept for its trailer. If fewer are free, the whole record is dropped and
LOSS.records counts it. A data word that finds fewer than two free entries is
dropped together with every later data word of its record, and each is
counted in LOSS.words. The trailer then closes the record with the lost flag
and the count of the data words that were sent. So a record arrives whole,
or as header, leading data words and a flagged trailer, or not at all.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - AXI read and write of one register handshaken in one cycle
     - both served, the read returns the old value
   * - write to a locked register while busy
     - SLVERR, no change
   * - write of CONTROL or STATUS while busy
     - OKAY, takes effect
   * - run cleared and set again within one dwell
     - the current sweep ends after the current link, the new one starts at
       the next dwell boundary after busy falls
   * - two cells name the same link and lag
     - the lower-numbered cell takes the value, the other gets 0 and its
       record is flagged unfilled
   * - a cell names a link at or above SETUP.links
     - gets 0 in every snapshot, record flagged unfilled
   * - run cleared before a frame has 16 snapshots
     - the partial frame is discarded, no cell record is sent for it, and
       the next run starts at snapshot 0; busy falls after the records of
       every completed frame are in the result FIFO
   * - result FIFO full
     - as under Result FIFO and back-pressure
   * - a reset of one domain
     - as under Clocks and resets
