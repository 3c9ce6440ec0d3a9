Mutants with the schedule bench as a second bench
=================================================

Up to the eleventh pass the block's bench caught 25 of the 30 mutants drawn
over all modules, against sign-off's bar of 26. The five survivors change no
port. Four of them failed the schedule simulation (tests/schedule), which
sign-off did not run: the correlation enable stuck on at the gate and at
the request, the read select of ct_mem[1] stuck on, and bit 24 of the
calibration's link tag inverted.

What changed (c8c1f7f)
----------------------

- The schedule bench reads the five clock gates' enables and gated clocks
  and the ten macros' selects through probes bound to the kit's clock gate
  cell and to the two SRAM modules, in place of names inside the block. A
  probe finds its region or macro index in its own instance path. The bench
  so builds on the RTL and on the flattened copy that sign-off mutates,
  where the block's own nets have no names.
- Its check of the calibration's link tag still reads the block's own nets.
  It is built only by tests/schedule (SCHEDULE_INSIDE), and the bench prints
  it as not run elsewhere.
- The bench ends with BENCH PASS only when the block's bench and every
  schedule check passed, else with BENCH FAIL.
- signoff/limpet.toml names it under [[extra_bench]] with the runs
  workload and partial, and the pending row for the mutants is removed.

What was run
------------

- tests/schedule/run.sh clean and corr_gate_on on the working tree before
  the commit: 18 passed, 0 failed; and 14 passed, 4 failed, the correlation
  clock seen in its idle windows (19,255 of 40,927 samples in the partial
  run) and the correlation enable still high at the end.
- ``signoff run signoff/limpet.toml --only
  lock,design,bench,coverage,mutants`` on c8c1f7f:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        17 of 17 items passed, 33 s
   PASS  coverage     3 of 3 items passed, 37 s
           note: lines: 99.1% by the design's own bench alone, which is what binds at a release
           note: branches: 98.2% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 181 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: survivor 1 (all): rtl/limpet_cal.sv:257: u_cal.link_tag[24] inverted (Yosys's $dff, pin Q, bit 24 of 36)
           note: survivor 30 (all): rtl/limpet_dop.sv:263: u_dop.ready_valid is never reset
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 93 (control): rtl/limpet_cal.sv:48: u_cal.window_done stuck at 1

The two benches together catch 28 of 30 over all modules (bar 26) and 19 of
20 in control logic (bar 14). The schedule bench caught mutants 13, 15 and
29 of the first draw and 91 of the control draw (u_corr.read_final stuck at
0), each in its partial run.

What stays open
---------------

- At a release sign-off counts the block's own bench alone, which catches
  25 of 30 (83.3%) against 85%. The release run therefore still fails the
  mutants check; that bench is held to the ports, and the three survivors
  below and the two enables change no port.
- Survivor 1 (link tag bit 24) fails the schedule simulation's tag check,
  which needs the block's own nets and so is not part of sign-off's runs.
- Survivor 30 loads one word after a core reset, which the next frame's
  loads replace before any term reads it. No test reaches a difference at
  a port.
- Survivor 93 (the calibration's window_done stuck at 1) was not analysed
  further in this run.
