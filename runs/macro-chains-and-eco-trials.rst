Corner-turn clock chains, ECO buffers and din0[24]
==================================================

The thirteenth pass (runs/thirteenth-pass.rst) missed three things that
trials on its own databases could judge: the corner-turn macros' clock pins
came 3.772 ns after clk_core's pin at ss, the ECO stage left an a21oi_1
driving half a long wire at 1.167 ns of slew, and din0[24] of both turned
macros stayed shorted onto the unconnected dout0[9].

What was run
------------

- Base: ``make eco THREADS=14`` of f5ed157 from a clean clone, stopped at
  the start of the ECO stage. Its first detailed route ended at 26
  violations and its antenna round at 28, as in the thirteenth pass, so
  the thirteenth pass's routed database was rebuilt exactly.
- Chains: the base's placed database through the scan, tree, shift and
  global route stages with the clock chains of e33bcd9 and the output port
  buffers of 28c0afb, outside the flow at 4 threads, then its detailed
  route at 8 threads (with met4 tracks as below).
- ECO: the base's routed database through the ECO stage of 0da6596 at 6
  threads.
- din0[24]: two fixes, one on the chains trial's global route and one on
  the ECO trial's database.

Clock chains
------------

The tree builder took the corner-turn macros' four clock pins, 1.0 to
1.4 mm from the hub, as a small tree below a buffer beside the Doppler gate:
a clkbuf_16 with three loads at 0.57 ns, then a clkinv_16 driving two pins
over about 1,100 um at 0.53 ns (global route estimate at ss). Each pin now
gets four clkinv_16 of its own with at most 600 um of wire a stage. The
first chain trial still let the root split copy the macro buffer and the
macro pin step add a leaf buffer in front of each pin, because the buffer
was moved behind its gate right after the trees. It now waits on the root
net until its chains are built.

.. code-block:: text

   balance.rpt, base:   clk_dop_memory_1_out   36 sinks, min 1.893 mean 2.062 max 2.423
                        444 leaf buffers, 925 buffers added in front of them at 0.240 ns a step
   balance.rpt, chains: clk_dop_memory_1_out    4 sinks, min 1.976 mean 2.050 max 2.112
                        444 leaf buffers, 513 buffers added in front of them at 0.257 ns a step

.. list-table::
   :header-rows: 1

   * - figure (tree stage, func)
     - base
     - chains
   * - latest corner-turn clock pin after the root mux, global route, ss
     - 2.423 ns
     - 2.112 ns
   * - latest sink of any branch after the root mux (the target)
     - 2.423 ns (corner-turn pins)
     - 2.222 ns (calibration)
   * - clk_core insertion at ss, placement estimate (clock report)
     - 3.408 ns
     - 3.194 ns
   * - clk_core skew at ss, placement estimate
     - 0.352 ns
     - 0.294 ns
   * - gate output spread at ss
     - 0.176 ns
     - 0.189 ns
   * - setup / hold after global route
     - +0.56 / +0.05 ns
     - +0.68 / +0.07 ns

The Doppler gate still takes 0.65 ns (budget 0.5) into its ten loads, and
each region's tree below its gate 1.4 to 1.6 ns on placement estimates
(budget 1.3). Neither was changed.

ECO buffers
-----------

A driver that no stronger cell could replace in place got a buffer halfway
to its loads, so it still drove half the wire. A buffer now goes beside a
driver weaker than itself (sized below 8), and halfway out only behind an
equal or stronger driver or a buffer of the stage. On the rebuilt routed
database:

.. list-table::
   :header-rows: 1

   * - figure
     - thirteenth pass (old ECO)
     - ECO trial (0da6596)
   * - before the ECO, ECO's extraction at ss
     - not kept
     - 94 slew pins, setup +0.720, hold +0.066 ns
   * - after round 1, ECO's extraction
     - not kept
     - 0 slew pins, setup +0.971, hold +0.064 ns
   * - drivers sized, buffers added in round 1
     - not kept
     - 12 sized, 13 buffers, 2 hold buffers
   * - router after the ECO rounds
     - 2 and 2
     - 2 and 2 (the din0[24] shorts)
   * - slew at sign-off, ss
     - 4 pins, worst 1.167 ns
     - not run

The a21oi_1 of the thirteenth pass (_031591_ in this database, 1.267 ns
before) got its buffer at (797.2, 451.5) um beside it. A first version put
every buffer beside its driver, and res_data[27]'s buf_16 would then have
handed its port wire to a buf_8, so strong drivers keep the halfway place.

din0[24]
--------

The router's last met4 piece into din0[24] runs north along the face from
a jog at 766.70 um, which lies on met1's crosswise line 0.37 um below the pin
centre. The wire's end reaches 0.03 um into dout0[9], 0.30 um below.

- met4's crosswise tracks moved to met3's phase and pitch (0.71 um, 0.68 um),
  so that one runs through every side pin centre: the first detailed route
  of the chains trial ended at 24 violations (26 in the base), and both
  din0[24] shorts were still there at the same place. The jog is not on a
  met4 track, so the change was dropped.
- The two nets were unrouted after the ECO trial and routed again with a
  met4 blockage over dout0[9] and the gap, from 2 um outside the face to the
  pin's inner end, taken out afterwards: the router then went down to met3
  inside the face and shorted onto the macro's met3 blockage, 4 violations
  in place of 2. The change was dropped.

The abstract leaves met4 free for 0.6 um above din0[24], and a way in from
that side would keep 0.30 um from dout0[9]. The router did not take it in
either trial, and we did not find why.

The final stage now moves such a jog itself (flow/pin_jogs.tcl). Where a
net's met4 wire ends in its own macro pin through a vertical wire, a
crosswise jog and a last piece that overlaps an unconnected pin, the jog
moves onto the end point's line inside the pin and the vertical wire grows
to meet it, if both keep 0.30 um from every other met4 shape (wires, via
pads, macro pins and blockages, power grid). On the ECO trial's database it
moved both jogs from 766.700 to 767.070 um in 32 s:

.. code-block:: text

   net23495 at din0[24] of ct_mem\[0\].u_ct_mem.u_macro, onto dout0[9]: jog moved from 766.700 to 767.070 um
   net26531 at din0[24] of ct_mem\[1\].u_ct_mem.u_macro, onto dout0[9]: jog moved from 766.700 to 767.070 um

The nearest other met4 shape, a via pad of net23476 on the same vertical
track, ends 0.33 um above the grown wire. Neither sign-off nor the kit's deck
was run on that database; the next whole build judges it.

Output port buffers
-------------------

The scan stage of the chains trial added 3 output port buffers, among them
cfg_rdata[6]'s, whose flop the stitch had made drive the port, logic and a
scan input. That version moved the port to a new net, and the netlist writer
then named the old net after the port: in 4_scan.v the flop drove
cfg_rdata[6] and an assign drove it again from the buffer. The port now
keeps its net and the driver and loads move (3ade5fe). On the same
placement the stage adds 2 buffers, since cfg_awready and cfg_wready share
one net and one buffer.
