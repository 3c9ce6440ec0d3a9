Runs
====

Each row is one run of the flow; bands 5 and 6 start from a copy of an earlier build's synthesized netlist of the
frozen RTL. Figures at placement rest on the SRAMs' typical view with a 10% derate, so every slack involving a
macro is an estimate. WNS and TNS are the worst clock's, and cell area is the design area less the macros. The
records of the later rows are `routability-trial.rst`, `clock-tree.rst`, `first-pass.rst`, `second-pass.rst`, `third-pass.rst`, `antenna-round.rst`, `clock-insertion.rst`, `eco-stage.rst`, `outline-upright.rst`, `outline-island.rst`, `fourth-pass.rst`, `region-restart.rst`, `fifth-pass.rst`, `routing-hotspot.rst`, `sixth-pass.rst`, `seventh-pass.rst`, `tree-and-eco-trials.rst`, `eighth-pass.rst`, `tenth-pass.rst`, `rc-corners.rst`, `eco-rc-trial.rst`, `eleventh-pass.rst`, `mutants-second-bench.rst`, `memory-root-trial.rst`, `pin-access-trial.rst`, `tag-rebuild.rst`, `twelfth-pass.rst`, `mutants-release-bench.rst`, `met3-tracks.rst`, `thirteenth-pass.rst`, `macro-chains-and-eco-trials.rst`, `fourteenth-pass.rst`, `fifteenth-pass.rst`, `sixteenth-pass.rst`, `seventeenth-pass.rst`, `eighteenth-pass.rst`, `nineteenth-pass.rst`, `twentieth-pass.rst` and `twenty-first-pass.rst`. One preview run
started detailed routing without finishing it, and the first pass routed with four iterations.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ring, first trial
     - detailed placement, stopped at the reports
     - not reported
     - not reported
     - not reported
     - not run
     - not run
     - 707,834
   * - ring, clock hub
     - detailed placement failed (DPL-0036)
     - not reported
     - not reported
     - not reported
     - not run
     - not run
     - not reported
   * - rows, clock hub
     - detailed placement failed (DPL-0036)
     - not reported
     - not reported
     - not reported
     - not run
     - not run
     - not reported
   * - ring, clock hub, wider legalizer reach
     - placement, global route stopped unfinished
     - -2.28
     - -8.26
     - 0.00 (ideal clocks)
     - not known
     - not run
     - 694,724
   * - rows, clock hub, wider legalizer reach
     - placement, global route stopped unfinished
     - -2.54
     - -1,686.57
     - 0.00 (ideal clocks)
     - not known
     - not run
     - 695,095
   * - ring, current RTL, Q-only scan flops, repair after legalization
     - placement, global route stopped after 25 minutes
     - +0.93
     - 0.00
     - -0.001 (ideal clocks)
     - 84,179 after 5 iterations
     - not run
     - 704,333
   * - ring, RTL of commit 85c2955, from a clean clone after CI
     - global route, five iterations (routability-trial.rst)
     - +1.51
     - 0.00
     - -0.00 (ideal clocks, input paths)
     - 83,159
     - not run
     - 699,372
   * - ring at 40% starting utilization, scratch trial
     - global route, five iterations (routability-trial.rst)
     - +1.00
     - 0.00
     - not reported
     - 42,229
     - not run
     - not reported
   * - ring at 48%, 0.75 ns slew limit
     - placement
     - +1.55
     - 0.00
     - not reported
     - not run
     - not run
     - 644,481 (timing-driven placement)
   * - ring at 40%, 0.75 ns slew limit
     - global route, 50 iterations, clock nets left out (routability-trial.rst)
     - +1.52 (placement), -4.02 (route estimate)
     - 0.00 (placement), -44.29 (route estimate)
     - not reported
     - 51,438
     - not run
     - 642,349 (timing-driven placement)
   * - same placement, met1 and met2 capacity cuts 0.3 and 0.2
     - global route, 50 iterations, clock nets left out
     - -4.43 (route estimate)
     - -86.13 (route estimate)
     - not reported
     - 31,575
     - not run
     - 642,349
   * - ring at 30%, density 0.62, first full pass
     - global route with the clock tree, 50 iterations, stopped on overflow
     - +1.83 (placement), +1.59 (tree)
     - 0.00
     - +0.09 (tree, placement parasitics)
     - 13,703
     - not run
     - 627,668 (timing-driven placement)
   * - ring at 30%, density 0.5
     - global route with the clock tree, 50 iterations, stopped on overflow
     - +2.06 (placement), +1.41 (tree)
     - 0.00
     - +0.10 (tree, placement parasitics)
     - 12,777
     - not run
     - not reported
   * - ring at 30%, density 0.5, routability-driven placement
     - global route with the clock tree, 50 iterations, stopped on overflow
     - +1.71 (placement)
     - 0.00
     - not reported
     - 16,017
     - not run
     - not reported
   * - band at 29.2%, density 0.5, scratch copy
     - global route with the clock tree, 50 iterations, stopped on overflow
     - +2.29 (placement)
     - 0.00
     - not reported
     - 15,703
     - not run
     - not reported
   * - band, pins between macros, scratch copy
     - global route with the clock tree, 50 iterations, stopped on overflow
     - +2.24 (placement)
     - 0.00
     - not reported
     - 17,759
     - not run
     - not reported
   * - band, five gaps a row, pins between macros, scratch copy
     - global route with the clock tree, 50 iterations, stopped on overflow
     - +2.22 (placement)
     - 0.00
     - not reported
     - 12,935
     - not run
     - not reported
   * - band, five gaps, 20% partial blockage over the edge strips, scratch copy
     - detailed placement failed its row check on 2,980 taps (DPL-0033)
     - not reported
     - not reported
     - not reported
     - not run
     - not run
     - not reported
   * - band, edge strips without rows, gaps under soft blockages, density 0.56 (flow of 11f94e6 with a 45 um strip and the macros' top edge 1.5 um above a routing-cell line)
     - global route with the clock tree, 50 iterations, stopped on overflow
     - +1.76 (placement)
     - 0.00
     - 0.00 (placement, ideal clocks)
     - 2,186
     - not run
     - 622,203
   * - rows, edge strips without rows, five gaps a row, same settings
     - global route with the clock tree, 50 iterations, stopped on overflow
     - +1.36 (placement)
     - 0.00
     - 0.00 (placement, ideal clocks)
     - 17,779
     - not run
     - 623,029
   * - band 2: 30 um strips, top edge 0.6 um above a cell line, ct_mem[0] MXR90 (scratch settings between 524df43 and 11f94e6)
     - global route, 50 iterations, stopped on overflow; then a preview copy of the stage without the overflow stop, repair and antenna steps, and detailed routing (routability-trial.rst)
     - +1.90 (placement), -4.93 (route estimate, no repair)
     - 0.00 (placement), -49.26 (route estimate)
     - -0.50 (route estimate, no repair)
     - 198, 4 in the routing grid
     - 245 after the twelfth of at most 64 detailed-route iterations, still running when recorded
     - 618,592
   * - band 3: met5 phase 15.27 um, 35 um strips (11f94e6)
     - global route with the clock tree, 50 iterations, stopped on overflow
     - +0.51 (placement)
     - 0.00
     - 0.00 (placement, ideal clocks)
     - 1,276, 1,153 in the grid
     - not run
     - 619,696
   * - band 4: rows of the channels between stacked macros cut (727c6a6)
     - global route with the clock tree, 50 iterations, stopped on overflow
     - +0.79 (placement)
     - 0.00
     - 0.00 (placement, ideal clocks)
     - 362, 312 in the grid
     - not run
     - 618,641
   * - east: both corner-turn macros on the east edge with a 100 um column between them, scratch run of 727c6a6
     - global route with the clock tree, 50 iterations, stopped on overflow
     - +1.61 (placement)
     - 0.00
     - +0.01 (placement, ideal clocks)
     - 19,083, 18,960 in the grid
     - not run
     - 613,795
   * - band 5: 60 um face gaps beside the corner-turn macros, met5 phase 15.27 um, scratch run of c58ef62's netlist
     - global route with the clock tree, 50 iterations, stopped on overflow
     - +2.18 (placement)
     - 0.00
     - 0.00 (placement, ideal clocks)
     - 192, 28 in the grid, all inside the corner-turn macros' north edges
     - not run
     - 618,639
   * - band 6: the flow of c1d1bd3 to global route, then a four-iteration scratch detailed route, fill, GDS and views (first pass)
     - GDS and a whole sign-off run (runs/first-pass.rst)
     - +1.97 (placement), +0.24 (route estimate after repair), +0.207 (sign-off, ss, func)
     - 0.00
     - -0.05 (route estimate after repair), +0.036 (sign-off, ff, func)
     - 0
     - 3,081 after four iterations; the flow's stage stood at 760 after ten when stopped
     - 663,322 (after global-route repair)
   * - second pass: ``make signoff`` of 76d16ae from a clean clone, placement padding kept, no repair at global route, ECO=skip (runs/second-pass.rst)
     - end of the first detailed route; stopped in the post-route antenna round
     - +2.02 (placement), -0.14 (route estimate, no repair)
     - -0.14 (route estimate)
     - 0.00 (route estimate)
     - 0
     - 358 after 12 iterations (219 at the turned corner-turn macros)
     - 650,171 (global route, no repair there)
   * - third pass: ``make signoff`` of 8276a9d from a clean clone, ECO=skip, end to end (runs/third-pass.rst)
     - GDS, views, a whole sign-off run and our own scripts
     - +1.90 (tree, placement), -0.22 (route estimate), -0.488 (sign-off, ss, func)
     - -0.32 (route estimate), -1.494 (sign-off)
     - +0.05 (route estimate), +0.089 (sign-off, ff)
     - 0
     - 448 after the first route, 1,444 after the antenna round (948 in sign-off's check); 172 in the kit's deck
     - 656,220 (global route)
   * - both fixes: the flow of 44b23c5 from a clean clone, global route at 3 threads and detailed route at 14 (runs/third-pass.rst, The two fixes at global route)
     - end of the detailed-route stage (``make droute``)
     - +0.54 (tree, placement), +0.52 (route estimate)
     - 0.00 (route estimate)
     - +0.06 (route estimate)
     - 0
     - 95 after the first route (68 at the turned corner-turn macros), 412 after the antenna round (139 there)
     - 706,148 (global route)
   * - ECO stage on the 44b23c5 routed database, eco.tcl of 44b23c5 at 6 threads (runs/eco-stage.rst)
     - ECO detailed route stopped in its iteration 1
     - +0.914 (extracted, before the ECO)
     - 0.00 (extracted)
     - -0.002 (extracted, ff)
     - not run
     - 21,887 after the ECO route's iteration 0
     - not reported
   * - antenna round, incremental, on the 44b23c5 first route, 4 threads (runs/antenna-round.rst)
     - second route, four iterations
     - not reported
     - not reported
     - not reported
     - not run
     - 95 before, 3,146 after iteration 0, 118 after iteration 3; 2 antenna nets
     - not reported
   * - balance on global routes, tree and global-route stages on the 44b23c5 placement, 4 threads (runs/clock-insertion.rst)
     - global route with the clock tree
     - +0.58 (route estimate, after hold repair)
     - 0.00 (route estimate)
     - +0.06 (route estimate)
     - 0
     - not run
     - not reported
   * - upright at 48%, 2 threads, uncommitted arrangement on 1ef5259 (runs/outline-upright.rst)
     - detailed placement, stopped after 80 minutes; a five-iteration trial global route of the global placement
     - -3.59 (global placement)
     - -204.52 (global placement)
     - not reported
     - 108,778 in the trial
     - not run
     - 655,727 (global placement, after repair)
   * - island at 48%, 2 threads, arrangement on 1ef5259 (runs/outline-island.rst)
     - global route with the clock tree, 50 iterations, stopped on overflow
     - -6.91 (placement estimates after the tree)
     - -43.06 (placement estimates)
     - +0.08 (placement estimates)
     - 97,895
     - not run
     - not reported
   * - fourth pass: ``make signoff`` of 646d3d9 from a clean clone, 8 threads, ECO=skip, end to end (runs/fourth-pass.rst)
     - GDS, views, a whole sign-off run and our own scripts
     - +0.74 (tree, placement), +0.35 (route estimate), +0.170 (sign-off)
     - 0.00 (sign-off)
     - +0.07 (route estimate), +0.055 (sign-off, ff)
     - 0
     - 123 after the first route, 284 after the antenna round (153 in sign-off's check); 20 in the kit's deck
     - 676,960 (sign-off)
   * - fifth pass, make signoff of 9705a9d (fifth-pass.rst)
     - sign-off, ECO skipped
     - +0.768
     - 0.00
     - +0.057
     - 0
     - 249 (router), 20 (kit deck)
     - 688,410
   * - make signoff of 3b9309c (wire length 250 um at the tree stage), 8 threads (routing-hotspot.rst)
     - global route, stopped on overflow
     - not reported
     - not reported
     - not reported
     - 289
     - not run
     - not reported
   * - placement trials on the build of 3b9309c: routability-driven, routability-driven on the router's estimate, padding in the hotspot; 4 threads (routing-hotspot.rst)
     - global route; the second trial crashed in global placement
     - -4.53 / not reached / +0.65 (global placement)
     - not reported
     - not reported
     - 1,185 / not run / 285
     - not run
     - not reported
   * - sixth pass, make signoff of e827b2e (sixth-pass.rst)
     - sign-off, ECO skipped
     - +0.804
     - 0.00
     - +0.070
     - 0
     - 10 (first route), 200 (router after the antenna round), 39 (kit deck)
     - 699,850
   * - seventh pass, make signoff of 9b5e6f2 (seventh-pass.rst)
     - sign-off, ECO skipped
     - +0.804
     - 0.00
     - +0.070
     - 0
     - 10 (first route), 28 (router after the antenna round), 4 (kit deck)
     - 699,847
   * - tree-stage trial on the seventh pass's placement, 8 threads (tree-and-eco-trials.rst)
     - global route
     - +0.64 (tree stage, placement estimate)
     - 0.00
     - +0.09 (tree stage)
     - 0
     - not run
     - not reported
   * - ECO-stage trials on the seventh pass's routed database, three runs, 4 threads (tree-and-eco-trials.rst)
     - ECO stage and extraction
     - +0.944 / +0.944 / +0.943 (own extraction)
     - 0.00
     - +0.052 (own extraction)
     - not run
     - 16 / 16 / 4 (router)
     - not reported
   * - eighth pass, make signoff of 28e9fef (eighth-pass.rst)
     - sign-off, ECO of one round
     - +0.880
     - 0.00
     - +0.030
     - 0
     - 61 (first route), 168 (antenna round), 14 (ECO route), 8 (sign-off), 4 (kit deck)
     - 693,629
   * - ninth pass, make signoff of 092f3c4, met4 blocked in the corner-turn macros' face bands (eighth-pass.rst)
     - stopped in the antenna round
     - not reported
     - not reported
     - not reported
     - not reported
     - 130 (first route, all at the corner-turn macros)
     - not reported
   * - trial: corner-turn macros 0.34 um onto met3 tracks, 6 threads (eighth-pass.rst)
     - stopped in the first detailed route
     - not reported
     - not reported
     - not reported
     - not reported
     - 56 after iteration 11 (eighth pass: 71)
     - not reported
   * - tenth pass, make signoff of df75496 on the eighth pass's stages (tenth-pass.rst)
     - sign-off, ECO of two rounds rebuilt
     - +0.989
     - 0.00
     - +0.030
     - 0
     - 16 (ECO round 1), 4 (ECO round 2), 4 (sign-off), 4 (kit deck)
     - 694,773
   * - tenth pass's final database re-timed on the kit's maximum and minimum RC, 4 threads (rc-corners.rst)
     - clock report only
     - not reported
     - not reported
     - not reported
     - not run
     - not run
     - 694,773
   * - trial: ECO of 4cb5129 on the eighth pass's routed database, 4 threads (eco-rc-trial.rst)
     - sign-off, ECO of two rounds rebuilt
     - +0.878
     - 0.00
     - +0.030
     - 0
     - 14 (ECO round 1), 4 (ECO round 2), 4 (sign-off), 4 (kit deck)
     - not reported
   * - eleventh pass: make signoff of 036b504 from a clean clone, 8 threads (eleventh-pass.rst)
     - sign-off, every stage
     - +0.873
     - 0.00
     - +0.031
     - 0
     - 61 (first route), 168 (antenna round), 16 (ECO round 1), 4 (ECO round 2), 4 (sign-off), 4 (kit deck)
     - 694,001
   * - trial: ungated SRAM root split to one load a copy, on the eleventh pass's scan database, 4 threads (memory-root-trial.rst)
     - global route
     - +0.69
     - 0.00
     - +0.06
     - 0
     - not run
     - not reported
   * - trial: as above, and each gated root split beyond two loads, 3 threads (memory-root-trial.rst)
     - clock tree, not taken
     - +0.70 (tree stage, placement estimate)
     - 0.00
     - +0.09
     - not run
     - not run
     - not reported
   * - trial: met3 blockage on the gap tracks at the corner-turn macros' din0 pins, on the eleventh pass's ECO database, 2 threads (pin-access-trial.rst)
     - detailed route of 7 nets, not taken
     - not reported
     - not reported
     - not reported
     - not reported
     - 8 (4 before)
     - not reported
   * - trial: as above, and roots split beyond 1,800 um of summed distance to their loads, 1 thread (memory-root-trial.rst)
     - clock tree, not taken
     - +0.86 (tree stage, placement estimate)
     - 0.00
     - +0.09
     - not run
     - not run
     - not reported
   * - rebuild of tag v1.0 (2ed3217) from a clean clone, make signoff, 8 threads (tag-rebuild.rst)
     - sign-off, every stage
     - +0.873
     - 0.00
     - +0.031
     - 0
     - equal to the eleventh pass: 4 (sign-off), 4 (kit deck)
     - 694,001
   * - twelfth pass: make signoff of 593d7b1 from a clean clone, 7 threads (twelfth-pass.rst)
     - sign-off, every stage
     - +0.944
     - 0.00
     - +0.058
     - 0
     - 63 (first route), 172 (antenna round), 18 (ECO round 1), 10 (ECO round 2), 8 (sign-off), 4 (kit deck)
     - 694,150
   * - first attempt at side pins on met3 tracks: make signoff of 1458af8 (straps and turned macros 0.31 um higher) from a clean clone, 8 threads (met3-tracks.rst)
     - global route, stopped in the incremental route after hold repair
     - +0.46 (tree stage, placement estimate)
     - 0.00
     - -0.842 (global route estimate, before repair)
     - 0 after 28 and 41 overflow iterations; 315 cells in the congestion report
     - not run
     - not reported
   * - trial: met3 tracks at 0.71 um on 0a43848, outside the flow, 5 threads (met3-tracks.rst)
     - detailed route iteration 1, stopped for the whole build of 3c64bf1
     - +0.77 (tree stage, placement estimate)
     - 0.00
     - +0.09 (tree stage)
     - 0 after 14 and 15 overflow iterations; 16 cells in the congestion report
     - 35,319 (iteration 0), 18,349 (iteration 1)
     - not reported
   * - thirteenth pass: make signoff of 3c64bf1 from a clean clone, 14 threads (thirteenth-pass.rst)
     - sign-off, every stage
     - +0.532
     - 0.00
     - +0.011
     - 0
     - 26 (first route), 28 (antenna round), 2 (ECO rounds 1 and 2), 4 (sign-off), 4 (kit deck)
     - 690,850
   * - rebuild of f5ed157 from a clean clone to the ECO stage, 14 threads (macro-chains-and-eco-trials.rst)
     - detailed route, stopped at the start of the ECO stage
     - not reported
     - not reported
     - not reported
     - 0
     - 26 (first route), 28 (antenna round), as in the thirteenth pass
     - not reported
   * - trial: corner-turn clock chains on the thirteenth pass's placement, outside the flow, 4 and 8 threads (macro-chains-and-eco-trials.rst)
     - detailed route (with met4 crosswise tracks through the pin centres), stopped in the antenna round
     - +0.68 (global route estimate)
     - 0.00
     - +0.07 (global route estimate)
     - 0
     - 24 (first route), din0[24] shorts unchanged
     - not reported
   * - trial: ECO stage of 0da6596 on the rebuilt routed database, 6 threads (macro-chains-and-eco-trials.rst)
     - ECO stage, both rounds; then a reroute of the din0[24] nets under a blockage
     - +0.971 (ECO extraction)
     - 0.00
     - +0.064 (ECO extraction)
     - 0
     - 2 (ECO rounds 1 and 2); 4 after the reroute under a blockage
     - not reported
   * - fourteenth pass: make signoff of ef518d3 from a clean clone, 14 threads (fourteenth-pass.rst)
     - sign-off, every stage
     - +0.997
     - 0.00
     - +0.031
     - 0
     - 26 (first route), 30 (antenna round), 2 (ECO rounds 1 and 2), 0 after the final stage's jog repair (sign-off), 0 (kit deck)
     - 685,490
   * - fifteenth pass: make signoff of 77b0830 from a clean clone, 14 threads (fifteenth-pass.rst)
     - sign-off, every stage
     - +0.886
     - 0.00
     - +0.054
     - 0
     - 41 (first route), 43 (antenna round), 2 (ECO rounds 1 and 2), 0 after the final stage's jog repair (sign-off), 0 (kit deck)
     - 686,074
   * - sixteenth pass: make signoff of 5d97b63 from a clean clone, 12 threads, resumed at 36e88f7 from global route (sixteenth-pass.rst)
     - sign-off, every stage
     - +0.869
     - 0.00
     - +0.054
     - 0
     - 86 (first route), 169 (antenna round), 237 and 5 (ECO rounds 1 and 2), 3 met1 rail shorts after the final stage (sign-off), 0 (kit deck)
     - 696,850
   * - seventeenth pass: make signoff of 3c67cb7 from a clean clone, 14 threads, ECO stage at f52b185, hold stage at 65325ba, sign-off at e82d9d1 (seventeenth-pass.rst)
     - sign-off, every stage
     - +1.134
     - 0.00
     - +0.053
     - 0
     - 20 (first route), 66 (antenna round), 12 and 2 (ECO rounds 1 and 2), 2 (hold stage), 0 after the final stage's jog repair (sign-off), 0 (kit deck)
     - 689,927
   * - ECO trial of 67448d5 on the seventeenth pass's routed database, 14 threads (eighteenth-pass.rst)
     - ECO round 2, stopped
     - +1.143 (first round's extraction)
     - 0.00
     - +0.004
     - not run
     - ECO round 1: 20 after its route, 62 after its antenna round
     - not reported
   * - ECO trial of eb2cc72 on the seventeenth pass's routed database, 14 threads (eighteenth-pass.rst)
     - hold stage, fill and the views' clock reports
     - +1.124 (last ECO extraction)
     - 0.00
     - +0.004 before the hold stage
     - not run
     - ECO round 1: 2 after its route, 8 after its antenna round; round 2: 2; 2 after each hold session; 0 after the final stage's jog repair
     - not reported
   * - eighteenth pass: make signoff of eb2cc72 from a clean clone, 14 threads, every stage once (eighteenth-pass.rst)
     - sign-off, every stage
     - +1.124
     - 0.00
     - +0.073
     - 0
     - 20 (first route), 66 (antenna round), 8 and 2 (ECO rounds 1 and 2), 2 (hold stage), 0 after the final stage's jog repair (sign-off), 0 (kit deck)
     - 689,918
   * - nineteenth pass: make signoff of e0bcaf4 from a clean clone to detailed route, then of 530c27b from the ECO stage, 14 threads (nineteenth-pass.rst)
     - sign-off, every stage
     - +1.081
     - 0.00
     - +0.067
     - 0
     - 15 (first route), 51 (antenna round), 2 and 2 (ECO rounds 1 and 2), 2 (hold stage), 0 after the final stage's jog repair (sign-off), 0 (kit deck)
     - 693,920
   * - twentieth pass: make signoff of 16574b3 from a clean clone to detailed route, then of 981a89a (flow of e7d9e86) from the ECO stage, 14 threads, stopped in ECO round 2 (twentieth-pass.rst)
     - ECO round 2, stopped
     - +0.959 (ECO round 1's extraction)
     - 0.00
     - +0.011 (ECO round 1's extraction)
     - 0
     - 18 (first route), 56 (antenna round), 12 (ECO round 1); 22 nets over the antenna ratio after ECO round 1
     - not reported
   * - twenty-first pass: make signoff from a clean clone of c3fc0b2 from the floorplan stage (synthesis of 4c91882), of 78c37cc from global route and of 34d9d8b from the ECO stage, 14 threads (twenty-first-pass.rst)
     - sign-off, every stage
     - +1.141
     - 0.00
     - +0.050
     - 0
     - 2 (first route), 2 (antenna round), 2 and 2 (ECO rounds 1 and 2), 2 (hold stage), 0 after the final stage's jog repair (sign-off), 0 (kit deck); no net over the antenna ratio
     - 695,480
