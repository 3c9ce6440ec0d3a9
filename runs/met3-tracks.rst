Side-face pins of the turned corner-turn macros on met3 tracks
==============================================================

Every routing miss of the eleventh and twelfth passes sits at a side-face
pin of a turned corner-turn macro: din0[24] shorted onto the unconnected
dout0[9] 0.30 um away, and met4 spacing at ct_mem[0]'s read_data[16] and
[17] (runs/pin-access-trial.rst).

Cause
-----

In the 2 kbyte macro's abstract every signal pin is a 0.38 x 1.06 um met4
shape whose lower edge lies on a 0.68 um grid of the macro's own
coordinates (din0[0] at 115.60 um, din0[24] at 255.68 um, dout1[16] at
342.72 um). Turned and placed with its lower edge at 511.20 um, each pin's
centre lies 0.03 um above a multiple of 0.68 um in both macros (din0[24] at
767.07 um), and so 0.37 um above the kit's met3 track below it (offset
0.34 um) and 0.31 um below the next. No met3 track crosses a side pin, and
the router enters each one along the track in the gap between two pins,
with a met4 jog into the pin that touches or comes within 0.30 um of the
neighbour.

The trial of the eighth pass moved the macros by half a pitch (0.34 um,
straps at 16.01 um). That leaves the centre 0.03 um off the track, where a
via3's 0.33 um met4 pad stops 0.295 um from the neighbouring pin, under the
0.30 um rule.

Two fixes put a track through every pin centre.

First attempt: macros and straps 0.31 um higher (1458af8)
---------------------------------------------------------

The met5 straps moved from 15.67 to 15.98 um and the turned macros with
them, since they stand on a strap pair. At the floorplan din0[24]'s centre
lay at 767.38 um, on a met3 track, and the grid was whole (the power
sources were regenerated, 591cba8). ``make signoff THREADS=8`` of a clean
clone was stopped in its global route stage:

.. list-table::
   :header-rows: 1

   * - figure
     - first attempt (1458af8)
     - second attempt (trial, 5 threads)
   * - placement HPWL after detailed placement
     - 2,642,891 um
     - 2,560,773 um
   * - setup slack after the tree (placement estimate)
     - +0.46 ns
     - +0.77 ns
   * - overflow iterations, first and second global route
     - 28 and 41
     - 14 and 15
   * - routing cells in the congestion report
     - 315 (420 tracks over)
     - 16 (19 tracks over)
   * - hold on the global route's estimate
     - -0.842 ns at 329 endpoints (scan data pins in u_corr), 66 buffers
     - above the margin, no repair
   * - incremental route after hold repair
     - not ended after about an hour, stopped
     - not needed

Both routes ended with no overflow, but the congestion sat in the
correlator's logic in the middle of the band, far from the moved macros, so
we did not find a cause in the move itself. The straps were put back
(033a712).

Second attempt: met3 tracks through the pin centres (3c64bf1)
-------------------------------------------------------------

The macros and straps stay, and the floorplan moves the met3 grid instead.
It reads the phase of din0[0] on both turned macros, which must agree, and
makes the met3 tracks at 0.71 um with the kit's 0.68 um pitch. The block's
west and east pins follow the tracks and lie 0.37 um higher
(doc/integration.rst gives the chip placement that puts them on a chip's
kit grid).

A trial of the same grid on 0a43848, outside the flow at 5 threads, reached
the detailed route (35,319 violations after iteration 0 and 18,349 after
iteration 1) and was stopped to give its cores to the whole build of
3c64bf1.

Result
------

The whole build of 3c64bf1 is the thirteenth pass (runs/thirteenth-pass.rst).
The router ended at 26 violations after the first route (63 in the twelfth
pass), 28 after the antenna round (172) and 2 after the ECO stage (10). Only
the two din0[24] shorts stay, entered by a wrong-way met4 wire on a met4
track 0.37 um below the pin centre. The track grid is kept.
