Mutants at a release with the block's own bench
===============================================

At a release sign-off counts only the bench that design.json names, the
testbench ``limpet_tb``. It catches 25 of the 30 mutants drawn over all
modules, against a bar of 26, and its five survivors change no port: the
correlation enable stuck on (at the gate and at the request), the read
select of ct_mem[1] stuck on, bit 24 of the calibration's link tag inverted,
and ``u_dop.ready_valid`` never reset. The schedule bench catches the first
three, but only as a second bench. We tried to make the schedule bench the
block's own bench, and sign-off's rules refuse it.

Why the schedule bench cannot be the block's bench
--------------------------------------------------

We set design.json's bench to ``limpet_schedule_tb`` (files
``tests/schedule/limpet_schedule_tb.sv`` and ``tb/limpet_tb.sv``) on bad2bf9
and ran ``signoff run -j 2 signoff/limpet.toml --only
lock,design,bench,gatesim,coverage,mutants``. That change was not committed.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 5 s
           fail bench/inside: 5 places where the bench reaches inside the design:
           tests/schedule/limpet_schedule_tb.sv:101 bind sky130_fd_sc_hd__sdlclkp_1, ...
   PASS  bench        17 of 17 items passed, 254 s
   FAIL  gatesim      0 of 12 items passed, 364 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL schedule:
           3 schedule checks failed, after: SCHEDULE FAIL corner-turn macros never both read
           on one Doppler edge: 0 of 0 samples wrong
           fail synth/test=reset_core: ... SCHEDULE FAIL one probe on each clock gate and macro,
           and every gated clock ran: 9 of 19 samples wrong, first at 0 probes on the clock
           gate of region 0
   PASS  mutants      2 of 2 items passed, 878 s

Two rules stand in the way:

- The design check refuses every ``bind`` and every reference through
  ``dut.`` in the bench that design.json names.
- gatesim flattens the netlist and writes every kit cell as expressions, so
  the five clock gates are no longer instances and the gate probes bind to
  nothing. The macros stay instances and their probes were found.

The new probe check caught the second point. Before it, the clock checks
would have passed on the netlist with no edge seen at all. The mutants of
that trial, counted as the block's own bench, were 28 of 30 and 19 of 20, but
they do not stand because the design check fails.

What changed
------------

- bad2bf9: the schedule bench judges its checks only in the runs whose
  stimulus follows the dwell schedule and prints them as not applicable,
  with the reason, in reset_core and reset_cfg. In stall only the
  corner-turn access counts are not applicable, because the run stops after
  6 of the 16 links of its sweep. The corner-turn check is split into the
  reads on one edge and the access counts. A probe check asks for exactly one
  probe on each of the five gates and ten macros and for edges on the four
  counted gated clocks. The gates are bound at drive strengths 1, 2 and 4. A
  wrong sample's detail is formatted only for the first error, which brought
  its eleven runs from 12.3 s to 8.1 s (one measurement each, on a loaded
  machine).
- 27233f1: design.json keeps ``limpet_tb``. The schedule bench stays under
  [[extra_bench]] and runs the nine tests where its checks apply (all but
  reset_core and reset_cfg), in place of workload and partial alone.

What was run
------------

``signoff run -j 2 signoff/limpet.toml --only
lock,design,bench,gatesim,coverage,mutants`` on 27233f1:

.. code-block:: text

   N/A   lock         (no lock folder beside this checkout, nothing compared)
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        17 of 17 items passed, 353 s
   PASS  coverage     3 of 3 items passed, 355 s
           note: lines: 99.1% by the design's own bench alone, which is what binds at a release
           note: branches: 98.2% by the design's own bench alone, which is what binds at a release
   ERROR gatesim      11 of 12 items passed, 451 s
           error final/build: files.odb: there is no file build/flow/6_final.odb
   PASS  mutants      2 of 2 items passed, 995 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: survivor 1 (all): rtl/limpet_cal.sv:257: u_cal.link_tag[24] inverted
           note: survivor 30 (all): rtl/limpet_dop.sv:263: u_dop.ready_valid is never reset
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 93 (control): rtl/limpet_cal.sv:48: u_cal.window_done stuck at 1

gatesim passed all eleven runs on ``build/flow/1_synth.v`` from seed1, seed2,
seed3 and all ones. The schedule bench caught mutants 13, 15 and 29 and the
control draw's 91, each first in its drain run.

``signoff run -j 2 signoff/limpet.toml --only
lock,design,bench,coverage,mutants --release`` stops at once with
``SIGNOFF ERROR: a release runs every check: drop --only``. The release
figure is therefore the note of the normal run.

``bash tests/schedule/run.sh`` passed 22 and failed 0. The variants
corr_gate_on (18 passed, 4 failed), ct_read_on (18 passed, 4 failed) and
tag_bit (20 passed, 2 failed) each failed the checks that their change
breaks. All eleven runs on the RTL took 7.9 s for ``limpet_tb`` and 8.3 s for
``limpet_schedule_tb``, one run at a time on a loaded machine.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - c8c1f7f
     - 27233f1
     - bar
   * - all, both benches
     - 28 of 30
     - 28 of 30
     - 26
   * - all, block's bench alone (release)
     - 25 of 30
     - 25 of 30
     - 26
   * - control, both benches
     - 19 of 20
     - 19 of 20
     - 14
   * - control, block's bench alone (release)
     - 18 of 20
     - 18 of 20
     - 14
   * - schedule bench runs
     - 2
     - 9
     -
   * - gatesim on the synthesized netlist
     - not run
     - 44 of 44 runs pass
     -

Survivors at the ports on f5ed157
---------------------------------

We set out to make ``limpet_tb`` catch one or two more survivors by checks
at the ports, such as a link whose tag uses bit 24 or an output judged
right after a reset. The RTL, the testbench and signoff/limpet.toml have not
changed since 27233f1, so we first measured the release figure again and
then looked for any port at which a survivor differs.

What was run
~~~~~~~~~~~~

- The release count, with a copy of ``signoff/limpet.toml`` that stops
  before [[extra_bench]] and is kept outside version control:
  ``signoff run -j 2 COPY --only lock,design,bench,coverage,mutants``. It
  took 7 min 46 s, 465 s of it in mutants, with the survivors of the table
  below.
- A copy of ``limpet_tb``, outside version control, that writes every output
  port at every clk_core and clk_host edge. It was built, with sign-off's
  own command, on the mutated netlist of that run, so each mutant is
  switched on by its number. Every survivor was run against the same run
  with no mutant, and the traces were compared.
- The eleven runs of the testbench, from all ones, as sign-off starts them.
- 65 runs of a seeded random sequence of 30 steps. Each step writes run,
  clears STATUS, reads STATUS, LOSS and SWEEPS, changes the host stall, or
  resets one domain for 1 to 40 cycles at a random time, and then waits up
  to 2,500 cycles. A clk_cfg reset is followed by a new setup. Samples are
  random, with adc_valid low in one cycle of 2,000. Seeds 1 to 40 start from
  all ones, 41 to 55 from random values and 56 to 65 from zeros.
- One run of 4,200 sweeps of a one-link table with 32 cells on that link,
  with and without mutant 1. Its link headers reach sweep 0x1067 and its
  cell headers frame 0x105, so bit 24 of the tag is 1 from sweep 4,096.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 40 16 16 18

   * - mutant
     - change
     - eleven runs
     - 65 random runs
     - 4,200 sweeps
   * - 1
     - u_cal.link_tag[24] inverted
     - same
     - same
     - same
   * - 13
     - u_seq.en_corr stuck at 1 at the gate
     - same
     - same
     - not run
   * - 15
     - ct_mem[1] read select stuck on
     - same
     - same
     - not run
   * - 29
     - force_on stuck at 1 in the en_corr request
     - same
     - same
     - not run
   * - 30
     - u_dop.ready_valid never reset
     - same
     - same
     - not run
   * - 91 (control)
     - u_corr.read_final stuck at 0
     - same
     - same
     - not run
   * - 93 (control)
     - u_cal.window_done stuck at 1
     - same
     - same
     - not run

"same" means that every output port had the same value at every edge. To
show that the traces can differ, mutants 3, 9 and 21, which the testbench
catches, were run in seeds 1 to 3 of the random sequence. Each of them
changed the trace in all three.

The link tag mutant toggles and does not fix the bit, because sign-off
inverts the register's output for all its readers, the hold mux among them.
The two places that take the tag sample it a fixed number of calibration
edges after each load, at a phase where it shows the loaded value, and no
input moves that phase. So a test with bit 24 set sees nothing more than one
without it. The 4,200-sweep run took 76 s to simulate (96 s with the
mutant), against 40 s for all runs of a bench. Limpet-CSP
verification, section Survivors of the testbench, gives the reason for each
of the others.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - f5ed157
     - bar
   * - all, block's bench alone (release)
     - 25 of 30
     - 26
   * - control, block's bench alone (release)
     - 18 of 20
     - 14
   * - eleven runs one at a time
     - 2.9 s and 3.5 s
     -
   * - bench check at -j 2, with the build
     - 61 s
     -

We did not change ``limpet_tb``. A check at the ports would catch none of
these mutants, so the release figure and the bench's run time stay as they
were, and there is no after column.

What stays open
---------------

- The release bar is still missed at 25 of 30 (83.3% against 85%). The five
  survivors of ``limpet_tb`` change no port in any run here, including the
  random and long runs on f5ed157, so a test held to the ports cannot catch
  them, and the design was not changed.
- gatesim did not run on the final netlist, which was not in place.
- The link tag check is still built only by the schedule simulation.
- The random sequence does not cover scan_mode or scan_en, which the
  functional mode holds at 0.
