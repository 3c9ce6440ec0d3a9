clk_core insertion by stage
===========================

The specification budgets clk_core's insertion at ss as root mux 0.8 ns,
trunk 0.6, gate 0.5, tree 1.3 and 0.3 spare, 3.5 ns to every flop and SRAM
clock pin (DR-16). The third pass reached 3.521 ns, and the build of 44b23c5
(placement wires scaled to extraction) 3.846 ns. The clock report now splits
the insertion at the root mux and the gate outputs for the latest sink of
each branch. On the 44b23c5 routed database, with its extracted SPEF::

    func clk_core ss stages: trunk 0.963 (budget 0.6), root mux 0.420 (budget 0.8)
    func clk_core ss stages: ungated            gate   -   tree 2.462 (budget 1.8), total 3.846 at avg_mem[7].u_avg_mem.u_macro
    func clk_core ss stages: u_gate_avg         gate 0.403 (budget 0.5), tree 1.933 (budget 1.3), total 3.719 at avg_mem[0].u_avg_mem.write_data[17]$_DFF_P_
    func clk_core ss stages: u_gate_cal         gate 0.607 (budget 0.5), tree 1.625 (budget 1.3), total 3.616 at u_cal.held[1][25]$_DFFE_PP_
    func clk_core ss stages: u_gate_dop         gate 0.442 (budget 0.5), tree 1.854 (budget 1.3), total 3.679 at u_dop.capture[2]$_DFF_P_
    func clk_core ss stages: u_gate_corr        gate 0.595 (budget 0.5), tree 1.665 (budget 1.3), total 3.643 at u_corr.pair_minus_neg[3][5]$_DFF_P_
    func clk_core ss stages: u_gate_out         gate 0.541 (budget 0.5), tree 1.580 (budget 1.3), total 3.504 at u_out.hold[2][22]$_DFFE_PP_

The trunk and the trees are over their budgets and the mux is under. The
trees include the balance buffers, so every branch ends near the latest one.

Causes
------

- Trunk. The pin sits at (0, 457) um, in the gap below the west corner-turn
  macro, and the hub at (1,132, 855), 1.52 mm away along the rows, where the
  budget assumed about 1 mm. The first of the two trunk inverters stood a
  third of the way out, so the chip's driver at the pin carried 0.19 pF
  (0.39 ns) and handed the inverter a 0.50 ns edge.
- Balance. The branch and leaf balance padded every branch to the latest
  sink that placement estimates gave, the Doppler tree at 2.299 ns below the
  mux. Branches with long wires came out of detailed routing later than
  estimated: the ungated macro branch 2.46 against 2.13 with its pad, the
  averaging region 1.93 against about 1.6. Their long clock nets extracted 1.1
  to 1.4 times the estimate (0.43 against 0.33 pF on the macro branch's first
  net), while the short leaf nets, most of the clock wire, were estimated
  high. The Doppler tree, in the middle of the die, came out as estimated.
- Doppler tree depth. The Doppler flops spread over 1.55 mm between the two
  corner-turn macros on the west and east edges, and the tree builder gave
  them four levels where the third pass had three (1.23 mm). Its latest sink
  sets the target that every other branch is padded to.

Fixes
-----

- The first trunk inverter stands beside the pin (flow/cts.tcl,
  trunk_pin_offset) and the second halfway to the mux. On the sky130 ss
  Liberty with the measured trunk loads this brings the mux's input about
  0.16 ns sooner.
- The balance is timed on a global route (five congestion rounds, then
  incremental routes for the pads) in place of placement estimates. On the
  44b23c5 placement the balance then left the ungated macro branch unpadded
  (2.116 ns below the mux on the route estimate, against 1.915 on placement
  estimates and one pad), and the global route of the next stage estimated
  clk_core at 3.34 ns at ss, where the 44b23c5 build's estimate had been
  3.72 to 3.88 ns.

The Doppler tree's depth is left as it is in the band arrangement. An
arrangement with both corner-turn macros beside the Doppler logic removes its
cause and is one of the outline attempts (runs/README.rst).

Not checked here: the trial above ran the tree and global-route stages on the
44b23c5 placement in a session of their own, and was not routed or
extracted. The whole build that follows gives the routed figures.
