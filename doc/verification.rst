Limpet-CSP verification
=======================

Reference model and cases
-------------------------

The reference model (``model/limpet_model.py``) turns the ADC lines of a run
and the register writes before it into the link and cell records that the
block must send. It follows the arithmetic of the Limpet-CSP design
specification and the record layout of Limpet-CSP interface bit for bit:

- the averager sums periods 1 to 16 and 18 to 33 of each dwell, a cycle with
  adc_valid low adds 0, and such a cycle in a summed period marks the link
  damaged
- the correlator works in passes of LAGS lags against the Golay pair, and the
  result is the same for LAGS = 16 and 32
- the cyclic FIR rounds by SETUP.shift and saturates to 16 bits
- the corner-turn gives each output to the lowest-numbered matching cell and
  zero-fills every cell that got no value in a snapshot, which flags its record
  unfilled
- the DFT uses the fixed twiddles, and a run that ends before snapshot 15 of a
  frame leaves no cell record for that frame

The model has no notion of time. Link records and cell records are produced
as two streams, each in the order the block sends it, and the testbench
compares them separately. Loss at the result FIFO depends on the host, so the
model gives it as a function (``deliver``) that takes a record and the index
of the first data word that found fewer than two free entries, and returns
the words that arrive and the counts added to LOSS. The self-checks of the
model are run with ``pytest model``.

Stimulus
~~~~~~~~

The transmitter sends Golay A in periods 0 to 16 and B in periods 17 to 33 of
every dwell, chips of +1 and -1, without a break between dwells. Every link has
a static channel of three complex taps chosen from its sw_sel value:

.. list-table::
   :header-rows: 1

   * - tap
     - delay (chips)
     - gain (ADC steps)
     - rotation per sweep
   * - main
     - 0 to 6
     - 3.0
     - none
   * - echo
     - 12 to 60
     - 1.4
     - +3 bins
   * - far
     - 100 to 250
     - 0.9
     - -2 bins (bin 14)

The delays are cyclic within a period, and the prefix periods see the tail of
the previous sequence as a real channel would. Gains are held in steps of
1/256, each tap has its own starting phase, and the rotations count sweeps
from the start of the case, so a later run does not repeat the snapshots of an
earlier one. Noise is the sum of four uniform bytes per I and Q sample (about
0.6 steps rms) from a seeded generator. The sum is rounded half up to whole
steps and saturated to -8..7, which happens in fewer than 0.03% of the samples.
The main tap sits near lag 0, so its FIR output wraps past lag 255.

Cases
~~~~~

Every case runs at the planned LAGS of 16. A dwell is 1,088 lines of
``adc.hex``, and a run stops during its last dwell.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - case
     - runs (dwells, links, shift)
     - exercises
   * - workload
     - 16, 16, 15 then 32, 1, 15
     - one sweep of a full table, then 32 sweeps of one link that complete two
       frames back to back and send 64 cell records
   * - short
     - 4, 2, 15
     - two sweeps, used by the stall, AXI, restart, reconfiguration and reset
       tests
   * - cells
     - 16, 1, 11
     - three duplicate and three unreachable cells, zero entries and unfilled
       flags, saturation at the FIR output and in two DFT bins
   * - damaged
     - 4, 2, 14
     - adc_valid low in summed periods of dwells 0, 2 and 3, and only in prefix
       periods of dwell 1, which must not be flagged
   * - partial
     - 10, 1, 15 then 16, 1, 15
     - a run stopped after 10 sweeps sends no cell record, and the next run
       fills its frame from snapshot 0

Every file is written by ``python3 model/cases.py`` into ``tests/cases/NAME/``
and must not be edited by hand. The generator is seeded, so it writes the same
bytes on every run, and ``pytest model`` fails if the files differ from a fresh
generation or from the model. ``--lags 32`` changes only the LAGS lines of
``params.txt``. The files carry no header line because the testbench reads
them with ``$readmemh``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - file
     - contents, one item a line in hex
   * - adc.hex
     - one clk_core cycle of the case's dwells in order, 17 digits, bit 64
       adc_valid and bits 63:0 adc_data, line 0 being cycle 0 of the first
       dwell of run 0
   * - setup_R.hex
     - register writes applied before run R is set, 11 digits, address [43:32]
       and data [31:0]
   * - links.hex
     - the expected link records of every run in order, 9 digits, bit 32
       res_last and bits 31:0 res_data
   * - cells.hex
     - the expected cell records in the same format, empty when the case has
       none
   * - params.txt
     - runs with their dwells, links, sweeps and shift, LAGS and the data
       word interval, record and word counts, SWEEPS and the STATUS flags
       (damaged, unfilled) expected after the last run, and what the case
       exercises

Testbench
---------

The self-checking testbench (``tb/limpet_tb.sv``, top ``limpet_tb``) holds
the block once as ``dut`` with its default LAGS and drives it only through its
ports. It is written from Limpet-CSP interface and never looks inside the
design. Every run is chosen by ``+test=NAME``, loads its cases from
``tests/cases``, resets all three domains together and ends with
``BENCH PASS`` or ``BENCH FAIL`` and the first mismatch. A watchdog of 90
dwells ends a run that hangs.

Clocks and stimulus
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - clock
     - period
     - how it is made
   * - clk_core
     - 13.333 ns
     - from ``+period_ns``
   * - clk_cfg
     - 26.667 ns
     - toggled on every rising edge of clk_core, so its rising edges coincide
       with every second one
   * - clk_host
     - 20.000 ns
     - free running, first edge at 3.71 ns so that it stays clear of clk_core
   * - scan_clk
     - 40.000 ns
     - free running, with scan_mode and scan_en held at 0

Inputs change half a period away from the edge that samples them. The bench
counts clk_core edges from edge E, the first at which rst_core_n is high, and
drives line i of a run's ``adc.hex`` into cycle i of the first dwell of its
sweep, that is before edge E + 2 + 1088k + c for cycle c of dwell k. Outside a
sweep adc_valid is 1 and the data 0. Run is set at cycle 300 of a dwell, so the
sweep is due at the next boundary, and it is cleared at cycle 500 of the last
planned dwell. At every dwell boundary sw_sel must hold the select of the link
in that dwell, and it must not move outside a sweep. A run may use only the
first dwells of a model run, and then only the link records of those dwells
are expected.

Configuration accesses go through one AXI4-Lite master per channel, so a read
and a write can be handshaken in one cycle. Every write response is compared
with the one the access rules give, and a shadow of the configuration
registers is read back after every group of refused writes.

Checking the result port
~~~~~~~~~~~~~~~~~~~~~~~~

Each word the host takes is placed in a record. The kind in the header picks
the link or the cell stream of the case, and the two streams are compared
separately in order. Outside the runs that expect loss every record must equal
the model's word for word. Where loss is expected the bench checks the framing
instead:

- the header equals the header of the model's next record of that kind, or of
  a later one, in which case the records between count as dropped whole
- the data words equal the model's leading data words, and never exceed the
  record's length
- the trailer has the kind of the header, the count of the data words received,
  the damaged and unfilled flags of the model, and the lost flag when words
  are missing
- res_last appears on trailers only, and a word outside a record must be a
  header

The host also checks that res_valid is 0 while rst_host_n is low and that an
offered word stays unchanged until it is taken.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 13 15 56 16

   * - run
     - case (dwells used)
     - checks
     - review finding
   * - workload
     - workload (16, 32)
     - a 16-link sweep and two frames of one-link sweeps back to back, so the
       second frame fills while the first is transformed and sent, with every
       link and cell record equal, no loss and SWEEPS of 32. It prints
       ``FIGURE link_cycles`` (cycles between the trailers of the first and
       last link record of the 16-link sweep, over 15) and
       ``FIGURE latency_cycles`` (from the start of the first dwell to its
       trailer)
     - DR-2, DR-4, DR-5, DR-6
   * - stall
     - workload (6)
     - the host stalls 250 cycles from data word 40 of record 1, and again from
       data word 100 of record 3 until cycle 600 of the dwell that sends
       record 4. The records must come whole, cut, whole, cut, dropped and
       whole. LOSS.records is 1, LOSS.words counts the cut words, and clearing
       lost clears LOSS
     - DR-7
   * - axi
     - short (2)
     - reset values and ID, read-back of every field, unmapped and read-only
       addresses, strobes other than 0xF, SETUP.links of 0, 17 and 31, a
       read and a write of SETUP and COEF[5] in one cycle, locked writes
       while busy refused, CONTROL and STATUS writes while busy taken
     - DR-1, DR-8
   * - stop
     - partial (3, 3)
     - run cleared at cycle 517 and set again at cycle 741 of one dwell. The
       sweep ends after that link, the new one starts at the first boundary
       after busy falls, and SWEEPS reads 3
     - DR-1, DR-12
   * - drain
     - short (4)
     - writes to SETUP, LINK, CELL and COEF refused at three points of the
       dwell after run is cleared, records unchanged, the same write taken
       once busy has fallen
     - DR-8
   * - reset_core
     - short (4, 4), then cells (16)
     - rst_core_n in record 1 while the host stalls. The offered word stays
       until taken, one trailer with the lost and aborted flags follows,
       sw_sel is 0, and the registers answer with busy 0 and keep their
       values. Run set in the first clk_cfg cycle after the release starts a
       sweep in dwell 1 that matches the model. A second rst_core_n lands
       while cell record 4 of a frame leaves and the transform runs. That
       record closes with the lost and aborted flags, no later record of the
       frame arrives, and the same frame run again after the release matches
       the model in all 16 link and 32 cell records
     - DR-9, DR-12
   * - reset_cfg
     - short (4, 4)
     - rst_cfg_n in record 1. No AXI ready is seen during the reset, a read
       and a write presented from the release are taken only after the
       release edge, the open record is closed at once with the aborted and
       lost flags, and no later record of that sweep is sent. STATUS.aborted
       is set, every register is at its reset value, and a new run matches
       the model
     - DR-8, DR-9
   * - reset_host
     - short (4)
     - rst_host_n in record 1 with res_ready high from the first cycle after.
       res_valid falls at once and stays low, the next record is whole,
       STATUS.host_reset is set, and LOSS.words lies between the cut words less
       the FIFO depth and the cut words
     - DR-9
   * - cells
     - cells (16)
     - duplicate and unreachable cells: every record equal, and each such
       cell flagged unfilled with 16 zero bins as the cell table predicts,
       STATUS.unfilled
     - DR-10
   * - partial
     - partial (5, 16)
     - a run stopped after 5 sweeps sends no cell record, busy falls, the
       locked registers take the next setup and the next run's frame starts
       at snapshot 0
     - DR-5
   * - damaged
     - short (2), damaged (4)
     - adc_valid low with noise in every prefix period changes no record and
       leaves STATUS.damaged clear, then adc_valid low in summed periods flags
       the links of the model and sets STATUS.damaged
     - DR-6
   * - reset_axi
     - none
     - rst_cfg_n falls between the first and second clk_cfg edges after a
       read and a write whose responses the master holds, and again with a
       write and a read on offer. cfg_awready, cfg_wready, cfg_bvalid,
       cfg_arready and cfg_rvalid are 0 from 2 ns after the pin falls until
       the release edge, sampled every nanosecond
     - DR-8
   * - pulse_cfg
     - none
     - pulses of rst_cfg_n of 2.5 ns and 8.5 ns that no clock edge sees
       return SETUP, LINK[0] and COEF[0] to their reset values
     - DR-8
   * - pulse_core
     - damaged (4)
     - a stalled host and adc_valid low in summed periods set LOSS, SWEEPS,
       lost and damaged. A 2.6 ns pulse of rst_core_n between two edges
       clears them all, and run set at once starts a sweep in dwell 1
     - DR-9
   * - reset_core_stall
     - short (4)
     - rst_core_n for 5 cycles while the host holds a data word. After the
       old word and its trailer, the first record of the new sweep arrives
       as its header, the 30 data words that fit while the host holds and a
       trailer with the lost flag. LOSS.records stays 0 and LOSS.words counts
       the rest
     - DR-9

Sign-off allows the bench twelve runs, so port_resets runs the four tests
reset_axi, pulse_cfg, pulse_core and reset_core_stall in turn, each after a
reset of all three domains and a cleared bench. Its failure names the part.
Each of the four also runs alone by its own name.

The twelve runs take about 6 s together on the RTL of 5d97b63, one at a
time: reset_core 1.5 s, workload 0.9 s, partial 0.8 s, port_resets 0.7 s.

LAGS = 32
~~~~~~~~~

The laid-out block has LAGS = 16, and its netlists carry no parameter, so a
run at LAGS = 32 cannot be part of the sign-off bench. ``tests/lags32/run.sh``
builds the testbench with ``BENCH_LAGS=32`` and runs workload, axi and
busy_fall in CI. busy_fall sets run with a one-link table and clears it in
that link's dwell. STATUS.busy must read 0 within 64 cycles after the
trailer is taken (cycle 617 of the next dwell). In a second sweep run is
cleared and set again in the link's dwell k, and the new sweep's first
record must show that it started at the boundary of dwell k + 2. The records are checked against the same cases as at
LAGS = 16, because they do not depend on LAGS. Given a folder of RTL files,
or the variant ``corr_dwell_busy``, which puts the whole correlation dwell
back into busy, the script shows that busy_fall fails. drain does not run
there, because it expects busy up until cycle 1000 of the next dwell, which
holds only at LAGS = 16.

Gating simulation
~~~~~~~~~~~~~~~~~

The gating simulation (``tests/gating/run.sh``) wraps the testbench in
``limpet_gating_tb``, runs the workload, and watches the five gated clocks,
their enables and the requests at the enable flops' inputs. It is exit
criterion 3, and runs on the RTL and, with ``run.sh netlist FILE``, on the
final netlist in zero delay (runs/region-restart.rst). Its checks are:

- the averager misses an edge in cycles 3 to 31 and 547 to 575 of every
  averaged link and is back at cycles 32 and 576
- the correlator stops between its last handoff and cycle 2 and is back at
  cycle 3, and the calibration region stops in cycles 47 to 72 and is back at
  73, whenever another link follows
- the Doppler and output regions each stop and restart at least once inside
  one dwell while links are in flight
- every gated clock rises exactly on the edges its enable asks for, and every
  request is followed by a gated edge within three cycles
- every expected record arrives whole, with its words counted, and equals the
  model's

The script prints one line a check and ends with ``N passed, N failed``. The
changed copies of the top level show that the checks fail: ``forced_on``
ties the averager's enable to 1 (3 checks fail, the records still match),
``all_on`` ties all five (11 fail), and ``late_enable`` delays the
correlator's enable by three cycles (10 fail, among them the restart, which
takes five cycles). A missing netlist, or one without the ten gate and enable
flop instances, fails the run.

Schedule simulation
~~~~~~~~~~~~~~~~~~~

The schedule bench (``tests/schedule/limpet_schedule_tb.sv``, top
``limpet_schedule_tb``) wraps the testbench and holds the gated clocks, the
chip selects of the ten macros and the link tag in the calibration, in every
cycle, to the schedule and the idle windows of Limpet-CSP design
specification (Schedule in the dwell, Clock gating). It reads the gates'
enables and gated clocks and the macros' selects through probes bound to the
kit's clock gate cell (at every drive strength) and to the two SRAM modules.
Each probe finds its region or macro in its own instance path, so the bench
also builds on the flattened copy of the RTL that sign-off mutates.

The bench cannot be the block's own bench under sign-off. The design check
refuses a ``bind`` in the bench that design.json names (bench/inside), and
gatesim turns every kit cell of a netlist into expressions, so a clock gate
probe has no instance to bind to there. Sign-off therefore runs the schedule
bench as a second bench ([[extra_bench]]) in the nine runs whose stimulus
follows the dwell schedule. Its runs count for coverage and the mutants, but
not at a release. The link tag check reads the block's own nets and is
built only by the schedule simulation (``tests/schedule/run.sh``, with
SCHEDULE_INSIDE), which runs workload and partial. Elsewhere the bench prints
it as not built.

The checks are judged in a run only where its stimulus follows the
continuous dwell schedule that they encode. In the other runs each check
prints ``SCHEDULE NOT APPLICABLE`` with the reason:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - runs
     - schedule checks
   * - workload, axi, stop, drain, reset_host, cells, partial, damaged
     - all judged. In stop the sweep restarts at a dwell boundary, and in
       reset_host the host reset touches nothing that the checks watch
   * - stall
     - all judged except the corner-turn access counts, because the run stops
       after 6 of the 16 links of its sweep and the counts hold for whole
       sweeps only
   * - reset_core, reset_cfg
     - not applicable, because the reset cuts a sweep in mid-dwell (and
       rst_core_n restarts the dwell count), so no dwell schedule holds across
       it. The probe check is still judged

A check that applies and saw no sample fails, as does every check when the
testbench fails. The run ends with BENCH PASS only when the testbench and
every check that applies passed. The checks are:

- every clock gate and macro carries exactly one probe, and the averaging,
  correlation, calibration and Doppler clocks each had an edge
- the averaging clock has no edge in cycles 3 to 31 and 547 to 575, and none
  in a dwell without a link apart from cycles 0 to 2, which finish the write
  tail of the link before
- the correlation clock has edges only in cycles 3 to 1034 of a dwell that
  correlates a link
- the calibration clock has no edge in cycles 47 to 72, and none outside a
  dwell that correlates a link and cycles 0 to 46 of the dwell after it
- all five enables are low at the end of the run, once the block is idle
- the write select of each averaging macro is active exactly in cycles 34 to
  545, 578 to 1087 and 0 to 1 of the next dwell, on the four macros of the
  link's set, and consecutive links use opposite sets
- the read select of each averaging macro is active exactly in cycles 63 to
  542 and 607 to 1086 on the link's own set and in cycles 4 to 1027 on the set
  written in the dwell before
- the two corner-turn macros are never read on the same Doppler edge
- a run makes 1,024 corner-turn reads for each frame sent (16 buffer loads
  and 16 record reads a cell) and 32 writes a sweep plus 512 a frame (a value
  or a zero for each cell and snapshot, and 16 bins written back a cell)
- from the edge after each handoff until the last output of the link is
  taken, the calibration offers in every cycle the tag that came with the pass

The idle windows of the correlation and calibration regions start one cycle
after the last handoff and the last output, because each enable follows the
request of the cycle before and the edge that ends that cycle still reaches
the region.

The variants build a changed copy of one RTL file under the work folder and
show that each check can fail. Four of them are survivors of the block's own
bench in the mutants check.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - variant
     - change
     - checks that fail
   * - gates_on
     - averaging and calibration gate enables tied to 1
     - averaging and calibration clocks
   * - corr_gate_on
     - correlation gate enable tied to 1 (survivor)
     - correlation clock
   * - corr_request_on
     - correlation enable requested in every cycle (survivor)
     - correlation clock, enables at the end
   * - avg_selects_on
     - write select of avg_mem[5] and read select of avg_mem[2] held active
     - averaging macro writes and reads, from cycle 0, then the records
   * - ct_read_on
     - read select of ct_mem[1] held active (survivor)
     - corner-turn reads on one edge, corner-turn access counts
   * - tag_bit
     - bit 24 of the calibration's link tag register inverted at its output
       (survivor)
     - link tag, in every second cycle

In every variant except ``avg_selects_on`` the records still equal the
model's, so only these checks see the change. On the RTL of 27233f1 the clean
run passes all 22 lines (ten checks and the records, in each of the two
runs), and each variant takes about 68 s with its build at two threads.

Slew at the SRAM address and mask pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/macro_slew/check.tcl`` runs in ``make signoff`` after sign-off, once
in each mode. It reads the final database, sign-off's own extraction at ss
and ff and the mode's SDC, and reports the worst slew at every addr0, addr1
and wmask0 pin of the ten macros against 0.5 ns, the bound of the
integration notes. A missing database or SPEF, or no such pin, fails the
run, and with SLEW_LIMIT=0.3 it failed on the seventeenth pass's layout. On
the eighteenth pass's layout it passed in both modes: 0.449 ns worst, at
ct_mem[0]'s addr1[7]. It failed on the nineteenth pass's (0.501 ns at
ct_mem[0]'s addr0[0]) and passed on the twenty-first pass's in both modes:
0.420 ns worst, at avg_mem[6]'s addr0[5].

Results on the RTL
~~~~~~~~~~~~~~~~~~

All eleven runs pass under ``signoff run signoff/limpet.toml --only
design,bench`` (17 of 17 items), with ``link_cycles`` 1,088 and
``latency_cycles`` 2,232, in about 27 s including the build. The gating
simulation passes its 14 checks, and ``tests/reset_x/run.sh`` passes 2,640
checks of the control outputs after reset. Coverage reaches the bar (lines and
branches over 90%). Mutants: the testbench alone catches 25 of the 30 drawn
over all modules, against a bar of 26, and 18 of the 20 in control logic.
None of its five survivors changes a port. With the schedule bench as a
second bench in its nine runs, the two catch 28 of 30 and 19 of 20
(``signoff run signoff/limpet.toml --only
lock,design,bench,gatesim,coverage,mutants`` on 27233f1, 995 s for the
mutants). The schedule bench catches the correlation enable stuck on (drawn
twice, once at the gate), the read select of ct_mem[1] stuck on, and in the
control draw the correlator's read_final stuck at 0, each first in its drain
run. Three survive:

- The inverted sweep bit of the calibration's link tag fails only the link
  tag check, which sign-off does not build. The register toggles on every
  calibration edge, and by the schedule the output and the Doppler engine
  sample it an even number of edges after each load, so none of the runs
  shows it at a port.
- A lost reset of the valid flop at the end of the Doppler read pipeline
  loads one word into the transform buffer at the first Doppler edge after a
  core reset, and the next frame's sixteen loads replace it before a term
  reads it.
- The calibration's window_done stuck at 1 (control draw) changes no port,
  as the table under Survivors of the testbench shows.

At a release sign-off counts the testbench alone, so the release bar of 26
is still missed at 25 (83.3%), with 18 of 20 in control logic. A release run
cannot be limited with ``--only``. On f5ed157 we therefore ran the mutants
check with a copy of ``signoff/limpet.toml`` that has no [[extra_bench]],
kept outside version control, and it gave the same 25 of 30 and 18 of 20.
The schedule bench cannot take the testbench's place, as described under
Schedule simulation.

Survivors of the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~

The survivors of the testbench change no port, so no port-level check in
the testbench can catch them. We tested this on sign-off's mutated netlist
of f5ed157 with a copy of the testbench, kept outside version control, that
writes every output port at every clk_core and clk_host edge. Each survivor
was switched on in turn and its trace compared with the trace of the same
run without a mutant:

- the eleven runs of the testbench, from all ones
- 65 runs of a seeded random sequence of run writes, STATUS clears,
  register reads, host stalls and resets of each domain at random times,
  with random samples (40 from all ones, 15 from random starts and 10 from
  zeros)
- one run of 4,200 sweeps of a one-link table for the link tag mutant, in
  which the sweep field of the link headers passes 0x1000 and the frame
  field of the cell headers passes 0x100

No trace differed. In the first three random runs the same copy showed
mutants 3, 9 and 21, which the testbench catches, at the ports.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - why no port sees it
   * - 1
     - bit 24 of the calibration's link tag inverted
     - Yosys keeps the register's hold as a feedback mux, so the inverted
       bit toggles on every calibration edge. The output takes the tag with
       lag 0 and the Doppler engine with lag 255, each a fixed number of
       edges after the pass that loaded it, and both samples fall where the
       bit shows the loaded value. The calibration never waits for the
       output or the host, so no input moves them. The bit's value plays no
       part, as the 4,200-sweep run shows.
   * - 13
     - correlation gate enable stuck at 1 at the gate
     - The correlator gets every edge. Its read and valid flops change only
       at a start, during its own reads or in a flush, and its free-running
       data registers reach the calibration only through terms that the
       valid chain qualifies.
   * - 29
     - correlation enable requested in every cycle
     - As mutant 13. The enable also qualifies the correlator's macro reads
       and its handoff, but both happen only while the correlator is busy,
       and busy holds the enable high anyway.
   * - 15
     - read select of ct_mem[1] stuck on
     - The macro reads in every Doppler cycle, and the Doppler engine uses
       its data only for the reads that it issued to that macro.
   * - 30
     - ``u_dop.ready_valid`` never reset
     - After a core reset the flop keeps its value until the first Doppler
       edge, which shifts at most one word into the idle transform's input
       buffer. Each cell's transform shifts in its own sixteen words,
       counted from zero, before a term reads the buffer.
   * - 91 (control)
     - ``u_corr.read_final`` stuck at 0
     - Reads go on past pass 15 and wrap to pass 0 of the same set, until
       the correlation clock stops after the final handoff or the next
       start clears the count. Those reads never reach word 63, so no extra
       pass is offered.
   * - 93 (control)
     - ``u_cal.window_done`` stuck at 1
     - The calibration would take a pass before its window is empty, but
       passes come every 64 cycles, just as a window's 16 outputs have been
       stepped, so none comes early.

Mutants 13, 15, 29 and 91 show only in the regional clocks and macro
selects that the schedule bench watches inside the block, which is why it
catches them. Mutants 1, 30 and 93 survive both benches under sign-off.
Of these only mutant 1 is seen at all, by the link tag check of the schedule
simulation, which sign-off does not build.

Three faults were found by these runs and fixed in the RTL:

- The first workload with two frames back to back failed: with two cell
  records a gap, the first frame's last records were still unsent when the
  second frame completed. The output now sends up to three a gap.
- reset_cfg failed because a record cut by rst_cfg_n carried the aborted flag
  without the lost flag. Both are now set.
- The calibration clock ran through 30 of 32 link boundaries, because its
  request followed the correlator's busy. It is now requested only in the two
  cycles before each handoff, and the region stops between links.

In the stall run the dropped record adds nothing to LOSS.words, which counts
the data words cut from the two truncated records. After a host reset
LOSS.words counts the words the core side dropped, which can be one fewer
than the words the host never saw, because a word already in the host's
output register is lost with the reset.

The eleven runs pass gatesim on the synthesized netlist
(``build/flow/1_synth.v``) from three random starts and from all ones, 44
runs in all, on 27233f1. The final netlist was not in place for that run, so
gatesim could not run on it.
