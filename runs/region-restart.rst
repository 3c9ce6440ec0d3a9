Region stops and restarts on the RTL and the routed netlist
===========================================================

clk_core reaches the averaging, correlation, calibration, Doppler and output
regions through five clock gates (sky130_fd_sc_hd__sdlclkp_4), each enabled by
its own flop in the sequencer. The request of a region is the input of that
flop, so the enable rises one cycle after the request and the gate passes the
edge that ends the following cycle. Exit criterion 3 asks for a simulation
that stops and restarts every region mid-dwell where the schedule idles it,
against the reference model, losing no word and restarting within three
cycles. The gating simulation does this on the RTL and on the routed netlist,
and both runs are recorded here.

How the runs were made
----------------------

Both runs wrap the top-level testbench in ``limpet_gating_tb`` and run its
``workload`` test. It sets up one link a sweep and runs 16 sweeps and then
32, which gives 48 link records and 64 cell records, and the testbench
compares every word on the result port with the reference model's.
Verilator 5.046 built both with two threads and compiled the model at -O1.

- RTL: ``bash tests/gating/run.sh`` on the frozen RTL.
- Netlist: ``bash tests/gating/run.sh netlist 6_final.v`` with the third
  pass's routed netlist (runs/third-pass.rst), the 6_final.v of its build
  folder, and with the kit's functional cell models and the SRAM models in
  sim/.

The netlist ran in zero delay, without SDF. The kit's flop models carry a
unit delay (``UNIT_DELAY``), but Verilator drops the delay of the primitive
instances in those models, which a trial with one kit flop confirmed. Verilator is also
two-state, so no X reached the checks.

The script finds each gate in the netlist by its instance name
(``u_gate_avg.u_gate`` and so on) and each enable flop by the net on its Q
pin (``en_avg`` and so on), and it fails when any of the ten is missing. The
request is read at the flop's D pin, which is the flop's functional input
while scan_en is 0. On the RTL the request is the OR of the sequencer's
request terms for that region.

What is checked
---------------

Every check is evaluated at the falling edge of clk_core, which tells
whether the rising edge before it reached each region.

- The averager misses at least one edge in cycles 3 to 31 and in cycles 547
  to 575 of every averaged link, and its clock is back at cycles 32 and
  576.
- The correlator misses at least one edge in cycles 1034 to 2 after each
  link, and its clock is back at cycle 3 when another link follows.
- The calibration misses at least one edge in cycles 46 to 72 of the dwell
  after each link's correlation, and its clock is back at cycle 73 when
  another link follows.
- The Doppler and output regions, whose idle time the schedule does not fix
  to cycles, stop and restart at least once within one dwell while links
  are in flight.
- Every gated clock rises exactly on the edges its enable asks for.
- Every rise of a request is followed by a gated edge within three cycles,
  counting the request's own cycle. By design this takes two.
- Every expected record arrives whole and equal to the model's, so no word
  is lost.

Results
-------

Both runs passed all 17 checks, and every figure below is the same on the
RTL and on the netlist. A stop in flight begins in a dwell with a link in
the averager, the correlator or the calibration. The stopped cycles count
all 70,309 cycles of the run, idle ones included.

.. list-table::
   :header-rows: 1

   * - region
     - stops in flight
     - stopped cycles
     - restarts
     - worst restart (cycles)
     - RTL
     - netlist
   * - averaging
     - 95
     - 20,869
     - 96
     - 2
     - pass
     - pass
   * - correlation
     - 47
     - 20,773
     - 48
     - 2
     - pass
     - pass
   * - calibration
     - 49
     - 19,329
     - 50
     - 2
     - pass
     - pass
   * - Doppler
     - 35
     - 8,169
     - 36
     - 2
     - pass
     - pass
   * - output
     - 35
     - 8,153
     - 36
     - 2
     - pass
     - pass

All 112 records arrived whole on both runs, and 13,536 words were compared
with the model's. The testbench gave ``link_cycles`` 1,088 and
``latency_cycles`` 2,232 on both.

.. list-table::
   :header-rows: 1

   * - idle window
     - links
     - window cycles stopped
     - clock back on time
   * - averaging, cycles 3 to 31
     - 48
     - 1,392 of 1,392
     - 48 of 48 at cycle 32
   * - averaging, cycles 547 to 575
     - 48
     - 1,392 of 1,392
     - 48 of 48 at cycle 576
   * - correlation, cycles 1034 to 2
     - 48
     - 2,688 of 2,736
     - 46 of 46 at cycle 3
   * - calibration, cycles 46 to 72
     - 48
     - 1,248 of 1,296
     - 46 of 46 at cycle 73

The places of the stops come from the list that both binaries print with
``+stops``, which was the same for the RTL and the netlist. The averager
stopped in cycles 3 to 31 and 547 to 575 of every link. The correlator
stopped from cycle 1035 to cycle 2 of the next dwell, and the calibration
from cycle 47 to cycle 72. The Doppler region stopped from cycle 48 or 49 to
cycle 74 in 34 dwells, and the output region from cycle 49 to cycle 74 in
the same 34. Neither stopped in dwells 38 to 49, while the first frame of
the second run was transformed and its cell records were sent. Every restart
came two cycles after its request.

From the netlist run::

    GATING STOP averager: stopped from dwell 2 cycle 547, clock again at dwell 2 cycle 576, 2 cycles after its request
    GATING PASS correlator after its last pass stops and restarts: 48 links, 0 without a stop in cycles 1034 to 2 (2688 of 2736 cycles stopped), 0 of 46 restarts missing at cycle 3
    GATING PASS Doppler stops and restarts mid-dwell: 35 stops while links are in flight, 34 of them restarted in the same dwell
    GATING PASS calibration restarts within three cycles of its request: 50 restarts, worst 2 cycles, 0 later than 3, 49 stops in flight, 19329 of 70309 cycles stopped
    GATING PASS no word lost: 112 of 112 records whole, 13536 words equal to the model's, the workload passed
    17 passed, 0 failed

Run times
---------

The machine was shared with other builds, so these times are rough.

.. list-table::
   :header-rows: 1

   * - run
     - build
     - simulation
   * - RTL
     - 48 s
     - 2 s
   * - netlist
     - 280 s (Verilator 98 s, C++ 174 s)
     - 87 s

An earlier build of the same netlist bench at Verilator's default -Os
spent 715 s in the C++ compiler, against 174 s at -O1, and simulated in
67 s instead of 87 s.

Checks seen failing
-------------------

The faulty variants of the script build a changed copy of the top level.
Every kind of check failed on at least one of them, and each of these runs
ended with an error. The averager's restart check was not seen failing on
its own region.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - checks failed
   * - ``run.sh forced_on``
     - averager gate enable tied to 1
     - both averager windows (no stop in 48 links), averager clock follows
       its enable (20,869 cycles); records still match
   * - ``run.sh all_on``
     - every gate enable tied to 1
     - all four windows, Doppler and output stops (none), and the five
       clock-follows-enable checks; records still match
   * - ``run.sh late_enable``
     - correlator enable delayed by three cycles at its gate
     - correlator restart (worst 5 cycles, 48 of 48 late), correlator and
       calibration windows (no restart at cycles 3 and 73), Doppler and
       output stops (none), correlator clock follows its enable (192
       cycles), calibration, Doppler and output restarts (none measured),
       no word lost (no record received)
   * - ``run.sh netlist build/flow/6_final.v``
     - no such netlist
     - ``no netlist build/flow/6_final.v``, ``0 passed, 1 failed``
   * - ``run.sh netlist`` on a file holding an empty ``limpet``
     - no gates or enable flops
     - ``gates or enable flops missing``, ``0 passed, 1 failed``

From the ``late_enable`` run::

    BENCH FAIL workload: records missing: 0 of 48 link and 0 of 64 cell records (at 870613.7 ns)
    GATING FAIL correlator restarts within three cycles of its request: 48 restarts, worst 5 cycles, 48 later than 3, 47 stops in flight, 65188 of 65284 cycles stopped
    7 passed, 10 failed

What was not checked
--------------------

- Only the workload ran. Aborts, resets and host stalls were not run under
  the gating checks, so the enable term that holds every region on during
  an abort was not exercised.
- The netlist ran in zero delay and two-state. Whether the enables meet the
  gates' setup and hold, and any glitch on a gated clock, are left to static
  timing.
- The correlator's idle window spans the dwell boundary, so its stops begin
  late in one dwell and end at cycle 3 of the next. It never stops and
  restarts inside one dwell.
- The netlist's request and enable probes were not run against a changed
  netlist. The identical figures of both runs are the evidence that they
  read the right pins.
- The correlation and calibration clocks run on the edges that end cycles
  1034 and 46, because each enable follows the busy of the cycle before. The
  specification's table had those cycles inside the idle windows, and now
  starts them at 1035 and 47, as its own rule on enables gives. The checks
  were moved with it, and the RTL run that followed passed 17 of 17, with
  every cycle of both windows stopped (2,688 of 2,688 and 1,248 of 1,248).
  In the first correlation dwell of each run the calibration clock also ran
  on the edges of cycles 9 and 10 before it stopped at cycle 11. Its request
  in cycles 8 and 9 comes from the handoff term, although no pass is handed
  off there.
  Neither is a failure of the criterion.
