Eleventh pass: make signoff of 036b504 from a clean clone (release build)
=======================================================================

A clean clone of 036b504 ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` from synthesis to sign-off and our own scripts.
It took about 4 hours and 10 minutes, beside a local CI run in its first
half hour. Every stage before the ECO stage has the same inputs as the
eighth pass (28e9fef) apart from flow/settings.tcl lines that only the ECO
stage and the extraction read, and ended with the same figures: the first
detailed route at 61 violations and the antenna round at 168.

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - extraction of the routed database, maximum RC at ss
     - setup +0.876 ns, hold +0.029 ns, 169 slew pins over
   * - round 1
     - stronger pads (clkbuf_16) on avg_mem[0]'s clk0 (3.595 to 3.588 ns)
       and avg_mem[1]'s clk0 (3.542 to 3.536 ns); the pads of avg_mem[6]'s
       clk0, avg_mem[1]'s clk1 and avg_mem[0]'s clk1 kept (taken out they
       would leave their sinks at 3.024 to 3.048 ns); the late calibration
       flops (up to 3.522 ns) have no pad in front of their leaves; 9 pads
       in front of early leaves (0.319 ns a pad); 12 drivers sized and 30
       buffers; router 1,637 down to 16
   * - extraction after round 1
     - setup +0.873 ns, hold +0.031 ns, 17 slew pins over
   * - round 2
     - three pads taken out (avg_mem[0]'s clk0, avg_mem[1]'s clk0 and
       clk1), earliest clk_core sink 2.998 ns; 4 pads in front of early
       leaves (0.314 ns a pad); 1 driver sized and 3 buffers, one of them
       on res_data[31] (1.073 ns); the ungated SRAM tree's net
       clknet_0_clk_core_memory_1_out_4 left, since the stage sizes no
       clock net; router 315 down to 4
   * - extraction after round 2
     - setup +0.872 ns, hold +0.029 ns, 3 slew pins over

Against the ECO trial of 4cb5129 on the same routed database
(runs/eco-rc-trial.rst), the four res_data ports over the limit are
repaired, which 7e43fe7 made possible. The clk_host pin's net ends on an
ECO clock buffer (clkbuf_16) 487 um from the pin: 0.096 pF, 0.291 ns of
slew at the buffer's input on the views' SPEF.

Clock report
------------

From ``build/flow/views/clock_func.rpt`` and ``clock_shift.rpt`` (maximum
RC at ss, minimum at ff)::

    func clk_core ss insertion                   8100 sinks, min 3.005 mean 3.189 max 3.591
    func clk_core ss insertion max                    3.591   limit <= 3.5    FAIL
    func clk_core ss skew                             0.586   limit <= 0.6    PASS
    func clk_core ff insertion                   8100 sinks, min 1.133 mean 1.189 max 1.371
    func clk_cfg ss insertion                    825 sinks, min 3.329 mean 3.437 max 3.565
    func clk_cfg ss skew                              0.237   limit <= 0.5    PASS
    func clk_host ss insertion                   87 sinks, min 3.521 mean 3.629 max 3.717
    func clk_host ss skew                             0.196   limit <= 0.5    PASS
    func gate output spread ss                        0.177   limit <= 0.3    PASS
    func clk_core ss stages: trunk 0.677 (budget 0.6), root mux 0.450 (budget 0.8)
    func clk_core ss stages: ungated            gate   -   tree 2.464 (budget 1.8), total 3.591 at avg_mem[0].u_avg_mem.u_macro/clk1
    func clk_core ss stages: u_gate_avg         gate 0.466 (budget 0.5), tree 1.775 (budget 1.3), total 3.369 at u_avg.sample[46]$_DFF_P_/CLK
    func clk_core ss stages: u_gate_cal         gate 0.605 (budget 0.5), tree 1.781 (budget 1.3), total 3.514 at u_cal.entry[20].next[12]$_DFFE_PP_/CLK
    func clk_core ss stages: u_gate_dop         gate 0.439 (budget 0.5), tree 1.769 (budget 1.3), total 3.336 at u_dop.u_dft.operand_real[1][2]$_DFFE_PP_/CLK
    func clk_core ss stages: u_gate_corr        gate 0.616 (budget 0.5), tree 1.544 (budget 1.3), total 3.287 at u_corr.lane[3].part[1].half_sum[0][0]$_DFF_P_/CLK
    func clk_core ss stages: u_gate_out         gate 0.475 (budget 0.5), tree 1.640 (budget 1.3), total 3.243 at u_out.u_fifo.memory[18][5]$_DFFE_PP_/CLK
    func clk_core gated share                         0.976   limit >= 0.90   PASS
    10 passed, 1 failed
    shift scan_clk ss insertion                  9012 sinks, min 3.878 mean 4.061 max 4.464
    shift scan_clk ss skew                            0.586   limit <= 0.5    FAIL
    1 passed, 1 failed

The latest clk_core sink is avg_mem[0]'s clk1 behind its kept pad, 0.091 ns
over the limit; the calibration flops behind u_gate_cal reach 3.514 ns with
no pad. Every stage but the root mux is over its budget. In shift, scan_clk
reaches every flop through the clk_core tree, so its skew is clk_core's,
0.586 ns against 0.5 ns: the tenth pass's 0.475 ns was timed on the typical
RC (runs/rc-corners.rst).

Sign-off
--------

Sign-off wrote runs/signoff.csv and said::

    SIGNOFF OPEN limpet (not signed off): 22 passed; open: mutants, routing, drc, lvs, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

(lock is not applicable in a clone with no locked limits beside it; ``signoff
lock`` in the working tree says LOCK PASS.)

- electrical: 3 slew pins over 0.75 ns at ss in each mode, all on the
  ungated SRAM tree's first two levels (worst
  clkbuf_1_0_0_clk_core_memory_1_out_2/A 0.824 ns, then
  clkbuf_1_1_0_clk_core_memory_1_out_3/A 0.778 ns); none at tt or ff, no
  capacitance miss
- routing: 2 met4 spacing (ct_mem[0].u_ct_mem.read_data[16] at the macro's
  face, 461.06 855.08 um), 2 met4 shorts and 2 shorts (each corner-turn
  macro's din0[24] net onto its unconnected dout0[9] pin, 45.10 766.57 and
  2,262.27 766.57 um); router 4
- DRC: 4 m4.1 at the same two places; LVS: the same 2 shorts
- mutants: 25 of 30 (bar 26); control logic 18 of 20
- goals: die 3,922,512 um2 against 3,190,000
- setup +0.873 ns (func, ss), hold +0.031 ns (func and shift, ff); IR drop
  0.562% (10.1 mV); power 183.6 mW at tt on the workload; 76,769 placed
  cells, cell area 694,001 um2

Our own scripts: scan shift 8 of 8 chains on the final netlist, four-state
reset 2,640 passed, gating 17 of 17 on the RTL and 17 of 17 on the final
netlist, the clock report 10 of 11 in func (clk_core insertion) and 1 of 2
in shift (scan_clk skew), utilization 28.1% against 48% (fails).

Release run
-----------

``signoff run signoff/limpet.toml --release --out build/signoff/release``
in the same clone, at 8 threads, said::

    SIGNOFF FAIL limpet (not signed off): 23 passed; failed: mutants, routing, drc, lvs, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults

At a release a pending row does not count, so each open check fails.

Views and integration figures
-----------------------------

``make views`` built every view and views_check.py passed. Read from them
outside the flow, at 2 threads: the clock tree paths of the Liberty models
(rising edge, min / max) are clk_core 2.70 / 3.26 ns at ss, 1.53 / 1.88 at
tt and 1.02 / 1.24 at ff; clk_cfg 2.89 / 3.12, 1.63 / 1.76 and 1.08 / 1.17;
clk_host 3.07 / 3.26, 1.71 / 1.81 and 1.13 / 1.20. The clock pins' nets at
ss: clk_core 0.044 pF (0.139 ns at its first trunk inverter), clk_cfg
0.101 pF, clk_host 0.097 pF and scan_clk 0.184 pF. Two of the 238 signal
ports have a diode on their net (clk_cfg and clk_host).
