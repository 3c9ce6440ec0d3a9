Eighth pass: make signoff of 28e9fef, and the stopped ninth pass
================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean clone of
28e9fef, beside trials and, later, the ninth pass. It carries the two
changes of runs/tree-and-eco-trials.rst: leaves move to the nearest node
of their depth and tree nodes keep 90 um clear of macros, and the ECO stage
(one round in this commit) sizes drivers into free sites or buffers
halfway. It took 143 minutes to the end of sign-off. Sign-off wrote
runs/signoff.csv and said::

    SIGNOFF FAIL limpet (not signed off): 21 passed; failed: antenna; open: mutants, routing, drc, lvs, electrical, goals

``antenna`` failed only because no net breaks the ratio any more, so its
pending row limpet:antenna had nothing left to cover; the row is removed.
``clocks`` passes (clock slew 122.65 ps at tt against 150).

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - tree stage
     - 27 leaves moved to a nearer node, 41 nodes moved clear of macros;
       on placement estimates clk_core 2.57 to 3.19 ns, setup +0.64 ns
   * - global route and repair on its estimate
     - 353 slew and 2 capacitance misses found, 283 cells resized, 111
       buffers; 0 overflow
   * - first detailed route
     - 41,340 down to 61 after iteration 15, all 61 at the two turned
       corner-turn macros (56 met4 spacing, 5 met4 shorts)
   * - antenna round
     - 57 nets; the router restarted at 2,488 and ended at 168, all at
       the corner-turn macros; 4 nets over the ratio
   * - ECO stage, extracted before
     - setup +1.004 ns, hold +0.006 ns, 144 slew pins over, no
       capacitance miss
   * - ECO stage
     - 11 drivers sized, 20 buffers; the router went from 1,088 to 6,
       and its antenna round (9 nets) ended at 14, all at the corner-turn
       macros, with no net over the ratio
   * - ECO stage, extracted after
     - setup +1.012 ns, hold +0.007 ns, 7 slew pins over (the clk_host
       pin's net and the ungated SRAM tree's root net)

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - seventh pass (9b5e6f2)
     - eighth pass (28e9fef)
   * - setup at ss / hold at ff
     - +0.804 / +0.070 ns
     - +0.880 / +0.030 ns
   * - slew pins over at ss / tt / ff, capacitance at ss
     - 227 / 72 / 3, 1
     - 32 / 0 / 0, 0; worst clk_host_trunk_1/A 0.872 ns, the net from
       the clk_host pin to the first trunk buffer 600 um away
   * - antenna nets
     - 1
     - 0
   * - router (sign-off's count)
     - 18
     - 8
   * - sign-off's routing check
     - 14 met4 spacing, 4 met4 shorts, 3 shorts
     - 6 met4 spacing, 2 met4 shorts, 2 shorts, all at the corner-turn
       macros: din0[24] onto the unconnected dout0[9] pin, read data beside
       ct_mem[0]'s east face
   * - kit's DRC deck
     - 4 m4.1
     - 4 m4.1, at (45.09, 766.57) and (2,262.26, 766.57) um
   * - LVS shorts
     - 3
     - 2, the din0[24] shorts above
   * - IR drop VPWR / power
     - 0.58% / 186.73 mW
     - 0.56% (10.1 mV) / 183.50 mW
   * - cell area / placed cells
     - 699,847 um2 / 77,110
     - 693,629 um2 / 76,742

Our own scripts: scan shift 8 of 8 chains, four-state reset 2,640 passed,
gating 17 of 17 on the RTL and on the final netlist, utilization 28.1%
against 48% (fails). The clock report passed 10 of 11 in func and 1 of 2
in shift::

    func clk_core ss insertion                   8100 sinks, min 2.942 mean 3.126 max 3.503
    func clk_core ss skew                             0.562   limit <= 0.6    PASS
    shift scan_clk ss skew                            0.562   limit <= 0.5    FAIL
    func gate output spread ss                        0.174   limit <= 0.3    PASS
    func clk_core ss stages: trunk 0.661 (budget 0.6), root mux 0.443 (budget 0.8)

The tree change brought clk_core's latest sink from 3.688 to 3.503 ns,
3 ps over the limit. The two latest sinks are the outer clock pins of
avg_mem[6] and avg_mem[0] (3.503 and 3.460 ns), each reached along the
43 um margin outside the macro rows on met1 (node nets with 435 and 559 um
of met1 guides), each behind a balance pad of about 0.5 ns that the leaf
balance had added on the global route's estimate. The earliest sinks (2.942
ns, u_out.u_fifo.host_up_seen, corr_out_tag) sit on leaves that the
balance left unpadded, and scan_clk, which drives the same trees in
shift, is held to 0.5 ns of skew where clk_core has 0.6. The report's
ungated stage line names avg_mem[7] at 3.433 ns as its latest, while the
latest sink is avg_mem[6]'s clk0 at 3.503 ns: the stage lines are not the
maximum of each branch, a weakness of flow/clock_report.tcl that is not
mended here.

Ninth pass, stopped
-------------------

Since all 61 violations of the first route lay at the corner-turn macros,
where the kit's abstract leaves a 0.62 um band of free met4 along each long
face that on a turned macro runs in met4's preferred direction, 092f3c4
blocked that band between the pins in the run-time copy of the abstract.
``make signoff`` of 092f3c4 ran from a clean clone; its first detailed
route ended at 130 violations, all at the corner-turn macros (97 met4
spacing and 33 shorts, the router's pin-access patches now overlapping the
new blockages by 0.03 um). The run was stopped in its antenna round and the
change reverted (527acbb).

A trial that moved the turned macros 0.34 um so that their side pins sit on
met3 tracks (strap5_offset 16.01) stood after the first route's iteration 11
at 56 violations against 71 for the eighth pass after the same iteration; it was
stopped before its end and not taken.
