Routability of the 48% outline
==============================

Both runs start from the netlist of commit 85c2955 (62,633 cells at LAGS =
16) and the ring arrangement, with 8 and 4 threads. The first is the placed
database of the clean-clone run in runs/README.rst. The second changed only
the starting utilization in a scratch copy of flow/settings.tcl, from 48% to
40%, and ran floorplan, grid, placement and global route again. Each global
route was limited to five overflow iterations (``-congestion_iterations 5``
in a scratch copy of flow/groute.tcl) and left out the clock nets, which have
no tree yet. Neither change is in the flow.

.. list-table::
   :header-rows: 1

   * - figure
     - 48% (the specification's)
     - 40% (trial)
   * - core (um)
     - 2,092.08 x 1,496.00, 3.130 mm2
     - 2,158.78 x 1,542.24, 3.329 mm2
   * - peak density in 100 um bins, bins over 80%
     - 0.97, 62
     - 0.76, 0
   * - clk_core / clk_host / clk_cfg WNS at placement (ns)
     - +1.51 / +3.95 / +5.81
     - +1.00 / +4.04 / +5.60
   * - met1 demand over resource
     - 103.9%
     - 78.3%
   * - met2 / met3 / met4
     - 92.3% / 79.5% / 60.1%
     - 72.6% / 64.4% / 50.5%
   * - overflow after five iterations
     - 83,159
     - 42,229

The tool's lines for the 48% run::

    met1            142262        147797          103.89%            10 /  2 / 35083
    met2            182936        168928           92.34%             1 /  9 / 28614
    Total           649095        549327           84.63%            20 / 16 / 83159

At 48% the wire demand exceeds met1's capacity outright, so no number of
overflow iterations can clear it. At 40% every layer has room on average
and the overflow halves, but five iterations did not clear it either, and a
longer run was not made. The demand is nearly the same in both (549,327
against 519,609 tracks), so the cure is area between the macros, not
placement settings. The next step is a full global route at 40% and between,
to find the least utilization that routes. Until then the 48% target stands
in signoff/pending (routability) with these figures.
