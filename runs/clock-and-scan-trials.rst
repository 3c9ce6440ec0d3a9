Clock tree and scan trials
==========================

Ahead of the first full pass we tried the clock tree and the chain stitching
on a development copy of the ring placement from the older netlist (before
the own scan swap and the placement repair). Neither stage is part of the
flow yet. The scripts are flow/cts.tcl, flow/clock_report.tcl,
flow/scan_stitch.tcl and tests/scan_shift/, and each ran with 3 threads.
Every figure below rests on placement parasitics and on the SRAMs' typical
view with a 10% derate, so it is an estimate.

Clock tree
----------

flow/cts.tcl places a clkbuf_16 trunk from each clock pin to the hub (one
buffer 500 um from the clk_core pin, then 526 um to the root mux), moves the
ungated sinks (201, with 16 SRAM clock pins) onto their own buffer, builds
trees on the five gate nets, the ungated branch and the clk_cfg and clk_host
roots only, moves each tree's first buffer back beside its gate, re-reads the
SDC with the tree built and repairs setup at ss and hold at ff.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion min / mean / max (ns)
     - skew (ns)
     - limit
   * - clk_core ss
     - 3.349 / 4.585 / 5.189
     - 1.840
     - 3.5 ns, 0.6 ns: fails
   * - clk_core ff
     - 1.269 / 1.754 / 1.994
     - 0.724
     - skew fails
   * - clk_cfg ss
     - 2.519 / 2.671 / 2.833
     - 0.314
     - passes
   * - clk_host ss
     - 1.756 / 1.809 / 1.869
     - 0.113
     - passes
   * - scan_clk ss (shift)
     - 2.654 / 4.906 / 5.671
     - 3.018
     - 0.5 ns: fails

The five gate outputs lie within 0.091 ns at ss, and 7,861 of 8,046
clk_core flops (97.7%) sit behind the gates. After repair, setup WNS was
-0.28 ns and hold +0.09 ns. The tree builder made four to six buffer levels
below each gate, at 0.35 to 0.6 ns a level at ss, where the insertion
budget allows about three. The clk_cfg and clk_host trees are not padded up
to clk_core's mean, which is why scan_clk skew is 3 ns. clock_report.tcl was
seen to fail on a tightened spread limit.

Scan chains
-----------

flow/scan_stitch.tcl groups the scan flops by the clock root that reaches
them, keeps synchronizer stages together, never ends a chain on a first
stage, orders each chain in a serpentine of columns from the south edge,
buffers scan_en as its own tree (337 buffers for 8,962 pins) and adds an
and2 per scan_out. The netlist has 8,957 scan flops, so eight chains of at
most 1,000 cannot hold them. With the length raised to 1,200 for the trial,
it made seven clk_core chains of 1,120 and one chain of 1,117 that crosses
into clk_cfg and clk_host through two dlxtn lockup latches.

The shift simulation (tests/scan_shift/run.sh, Icarus with the kit's cell
models) passed six chains and failed two, which read constant 0: the result
FIFO's core-side reset was the core reset ANDed with a scan flop, so the
shift cleared 15 flops. scan_mode now holds that reset off in the RTL. The
simulation was seen to fail on a netlist copy with two SCD connections
swapped (chain 0, 25 of 97 bits wrong).

Not run
-------

The trials were not repeated on the current placement, and nothing was
routed. Both findings stand in signoff/pending (clock_insertion,
scan_chains).
