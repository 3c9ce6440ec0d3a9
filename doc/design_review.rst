Design review
=============

The plan was read against the requirements by readers who had no part in it,
each working concrete cases through it. Every finding below was shown with a
failing case and the plan was changed before the RTL was written. A second
reading found the cases SR-1 to SR-6, which were settled in the specification
and the reference model. The last column names the bench run
(``+test=NAME`` of the top-level testbench), the separate simulation or the
flow run that covers each finding, and its state in the current release.

Bench runs are listed in Limpet-CSP verification. A run that is named here but
has not yet passed is listed as open in the README and in signoff/pending.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - Writes while busy return SLVERR, so the write of run = 0 is refused
       and a sweep never ends.
     - CONTROL and STATUS take writes at any time. Only the other
       configuration registers are locked while busy.
     - bench ``stop`` and ``axi``
   * - DR-2
     - serious
     - Run cycles over links counts one link of pipeline latency, about 1,158
       cycles for 16 links, so the goal of 1,088 can never be met.
     - link_cycles is the interval between the trailers of the first and the
       last link record over the links between them. Latency is reported
       apart.
     - bench ``workload``, FIGURE link_cycles
   * - DR-3
     - serious
     - With the result bank in the correlator the FIR drains it until about
       cycle 1,084, so the correlation region never idles, and the
       calibration region has no gap either.
     - Each pass is handed to a buffer in the calibration region in one
       transfer. Every region's idle window is stated in the specification.
     - gating simulation, every region stopped and restarted against the
       specification's idle windows, on the RTL and the final netlist
       (runs/region-restart.rst, runs/fourth-pass.rst)
   * - DR-4
     - serious
     - One capture bank per macro on either gate loses reads in the prefix
       periods.
     - The averager and the correlator each have their own capture bank
       behind a 2:1 set mux, on their own gate.
     - bench ``workload``, gating simulation
   * - DR-5
     - serious
     - A 513-word Doppler record between link records drops about 160 link
       words a frame with a host that never stalls.
     - DFT results are written back in place. Cell records of 16 bins leave
       in the gaps between link records, three at most in a gap (two were
       found too few for frames back to back).
     - bench ``workload`` (a 16-link table, then two Doppler frames of a
       one-link table back to back)
   * - DR-6
     - minor
     - The read-add-write pipeline writes B words 62 and 63 in the first
       cycles of the next link, into the other set if the write port's set
       select swaps at cycle 0.
     - The write port's set select follows the read port's by the pipeline
       depth.
     - bench ``workload``, every link record compared with the model
   * - DR-7
     - serious
     - Dropping single words on a full FIFO can drop res_last, so the host
       frames two records as one.
     - Each record ends in a trailer. After a lost word the rest of the
       record is dropped and the reserved entry takes the trailer.
     - bench ``stall``
   * - DR-8
     - serious
     - After run is cleared the correlator and the FIR still use the
       configuration for up to a link, and a coefficient write gets OKAY.
       A reset of clk_cfg alone clears the registers under a running link.
     - busy lasts until every region has emptied. A reset of clk_cfg alone
       while busy aborts the sweep and flags the records in flight.
     - bench ``drain``, ``reset_cfg`` and ``port_resets``; busy_fall at
       LAGS = 32 (tests/lags32)
   * - DR-9
     - serious
     - rst_host_n alone clears the read pointer asynchronously, the write
       side captures a torn Gray value and stale words leave after release.
     - Each side's reset is synchronized into the other on an ungated clock.
       Both pointers are held at zero and both sides stay closed until both
       are out of reset. The loss is counted.
     - bench ``reset_host``, ``reset_core`` and ``port_resets``
   * - DR-10
     - serious
     - Two cells on the same link and lag need two writes in one cycle, and
       a cell on a link beyond the table never fills.
     - The lowest-numbered match takes the write. An entry not written in a
       snapshot gets 0 and its record is flagged.
     - bench ``cells``
   * - DR-11
     - serious
     - With scan_en held in both modes the inserted enable keeps one value
       in every mode and the scan_en tree is never timed.
     - In shift only scan_mode is held, and scan_en is timed with its shift
       budget.
     - sign-off timing in shift mode: the early run on the stitched tree
       database passes sdc, constrained and exceptions, and the fifteenth
       pass's whole run passes them with slack in both modes
       (runs/fifteenth-pass.rst)
   * - DR-12
     - minor
     - Clearing and setting run, or a reset of clk_core alone, restarts the
       dwell at an arbitrary cycle and mixes A and B.
     - The dwell counter runs freely from the release of rst_core_n and
       sweeps start at a dwell boundary.
     - bench ``stop`` and ``reset_core``
   * - DR-13
     - serious
     - At 48% the core is about 2,025 x 1,446 um. Rows of four averaging
       macros with 60 um gaps do not fit, and three macro rows leave about
       230 um for all logic.
     - The floorplan is designed and compared at placement, with 35 um gaps
       where only side pins meet and the ring as the starting candidate.
     - floorplan runs at placement and global route
       (runs/routability-trial.rst): open. At 30% the band with wiring-only
       edge strips and 60 um face gaps beside the corner-turn macros routes
       globally with no overflow (band 6), against 12,777 for the best ring;
       at 48% the ring, the upright rows (runs/outline-upright.rst) and the
       island (runs/outline-island.rst) all overflow, and detailed routing
       does not yet end clean (28 violations in the seventh pass and 4 in
       the tenth, all at the turned corner-turn macros,
       runs/seventh-pass.rst, runs/tenth-pass.rst). Listed as
       limpet:goals:die_area_um2, utilization and routability
   * - DR-14
     - serious
     - A north row facing only south leaves 42 pins of each averaging macro
       behind a 20 um strip.
     - Every averaging macro gets logic and clock on both faces.
     - global-route overflow (runs/routability-trial.rst): every face that
       looks at the core edge has a 35 um strip that carries wires only, so
       no logic stands behind a macro; a band of two rows along the face
       holds only that face's antenna diodes and buffers. Global route has
       no overflow in band 6. Sign-off's routing check, the kit's deck and
       LVS are clean in the twenty-first pass (runs/twenty-first-pass.rst),
       after the final stage moves two jogs at the turned macros' din0[24];
       the router alone ends at 2 violations there (open, listed as
       routability)
   * - DR-15
     - serious
     - 17,000 back-end cells beside the corner-turn macros start at 80%
       density.
     - Regions are sized at about 60% before the tree and repair. The band
       leaves the logic in one piece.
     - placement density map: peak 100 um bin 0.63 in band 6 at 30%, no
       bin over 80% (runs/routability-trial.rst)
   * - DR-16
     - serious
     - A trunk of 3 mm to gates at the south-east pins gives 3.8 to 4.1 ns of
       insertion against 3.5 ns.
     - A clock hub near the die centre holds the mux and the five gates,
       about 1 mm from the pin.
     - clock report on the routed database in functional mode, with the
       insertion split by stage against the budget: 3.405 ns at ss with
       OCV on the twenty-first pass, at avg_mem[6]'s clk1 (met; eighteenth
       pass 3.498 ns). Every stage but the root mux and u_gate_avg's gate is
       over its own budget, and the spare takes it up
       (runs/twenty-first-pass.rst)
   * - DR-17
     - serious
     - In shift scan_clk clocks every flop through all three trees, so its
       0.5 ns skew limit binds the clk_core tree, and muxes at the edge pins
       put flops 0.8 to 1.6 ns late.
     - The three muxes stand together in the hub on matched scan_clk routes.
       Every tree is held to 0.5 ns of skew around clk_core's mean.
     - clock report in shift mode: scan_clk skew 0.455 ns at ss on the
       twenty-first pass (met; eighteenth pass 0.452 ns), after the ECO
       stage padded the early leaves and trees on the shift arrivals of the
       routed extraction (runs/twenty-first-pass.rst)
   * - DR-18
     - minor
     - Short clk_cfg to clk_core paths need about 0.39 ns of hold against
       0.21 ns of clock-to-Q.
     - Hold buffers are budgeted on those paths.
     - sign-off hold at ff: +0.036 ns on the first pass, +0.089 ns on the
       third, and +0.055 ns on the fourth with the clk_cfg window of 0.75 ns
       hold uncertainty in the SDC (runs/fourth-pass.rst), both modes: met
   * - SR-1
     - serious
     - A core reset withdrew the word offered on the result port and cut the
       open record without res_last, so the host merged two records.
     - The host side keeps its offered word until it is taken and then
       closes an open record with its own trailer, flagged aborted and lost,
       before it clears its pointer.
     - bench ``reset_core``
   * - SR-2
     - serious
     - With one reserved entry, the trailer of a cut record filled the FIFO
       and the next record's header found no room, so its trailer could
       arrive without a header.
     - A record starts only with two free entries and keeps one for its
       trailer. Otherwise the whole record is dropped and counted.
     - bench ``stall``
   * - SR-3
     - serious
     - A reset of clk_cfg or clk_core alone changed registers at an arbitrary
       time under flops of the other domain, which treat those paths as
       synchronous.
     - Flops whose outputs cross between clk_cfg and clk_core see the
       assertion of their reset only on an edge of their own clock.
     - bench ``reset_cfg`` and ``reset_core``, four-state reset simulation
   * - SR-4
     - serious
     - A run stopped before 16 snapshots left a partial frame that either
       held busy forever or mixed two configurations.
     - The partial frame is discarded and the snapshot index returns to 0.
       busy falls once completed frames have been sent.
     - bench ``partial``
   * - SR-5
     - serious
     - The Doppler gate could close while cell records still had to be read
       from its macros, so they were never sent and busy stuck.
     - An unsent cell record counts as Doppler work and holds the enable.
     - bench ``workload``, gating simulation
   * - SR-6
     - serious
     - The FIFO depth was derived from the link record rate, but two cell
       records and the framing words of the next link leave at up to
       75 Mwords/s in the gap of about 36 cycles.
     - The depth is derived from the burst of the gap (up to three cell
       records and the framing words), with synchronizer delay and the
       reserved entry, and set to 32.
     - bench ``workload`` (32 cells, one-link table, host always ready)
