Pin access at the turned corner-turn macros: a met3 blockage trial
==================================================================

In the eleventh pass (runs/eleventh-pass.rst) the router ends the ECO stage at
4 violations: 2 met4 spacing misses at ct_mem[0]'s read_data[16] pin on its
east face and, on each corner-turn macro, a short of the din0[24] net onto
the unconnected dout0[9] pin. In the macro's abstract the two pins are
0.38 um wide met4 shapes 0.30 um apart on the long face, which the turned
macros show to the west and east core edges. The pin centres lie half a
met3 pitch (0.34 um) off the met3 tracks, so the track between the two pins
runs through their gap.

The routed wire of net23715 (ct_mem[0] din0[24]) in the eleventh pass: a
via3 on that track at (43.70, 766.70) um outside the face, met4 east along
the track to x = 45.08 um, 0.12 um inside the face, then met4 north into the
pin at its centre, y = 767.07 um. The met4 at the track overlaps the top of
dout0[9] (y up to 766.58 um) by 0.03 um.

Pairs of a connected and an unconnected pin 0.30 um apart on that face of
the 2 kbyte macro's abstract: din0[9] and dout0[2], din0[11] and dout0[3],
din0[24] and dout0[9]. The block leaves every dout0 pin of the corner-turn
macros unconnected.

What was run
------------

On the eleventh pass's ECO database (036b504), outside the flow, 2 threads,
beside two whole builds: a met3 blockage on each of the six gap tracks, 5 um
long in front of the face, the wires of the six din0 nets and of
ct_mem[0]'s read_data[16] destroyed, incremental global route, and the
detailed route of the flow's settings (15 iterations), 14 minutes.

Result
------

The router ended at 8 violations against 4: the two din0[24] shorts at the
same places, two new shorts of each macro's din0[11] net onto its dout0[3]
pin (ct_mem[0] at 44.96 to 45.23, 691.40 to 691.78 um), and the 2 met4
spacing misses at read_data[16] unchanged. The met4 into each pin still
runs along the gap. The blockage is not taken; no flow file changed.

Reading
-------

The router enters these pins from a point 0.12 um inside the face, where
met4 runs north or south into the pin, and the gap track is the nearer
one. Keeping met3 off that track does not move that met4 run. What is left
to try is the one change that moves the tracks against the pins: the
turned macros 0.34 um along the face so that the pin centres sit on met3
tracks (a trial of that stood at 56 violations against 71 after the first
route's 11th iteration in the eighth pass and was not finished,
runs/eighth-pass.rst). It moves the met5 straps under the macros and needs
a whole build.
