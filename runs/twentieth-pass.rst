Twentieth pass
==============

The layout of HEAD's RTL (that of 2c0683f) with both antenna changes in
the kit views: a gate area of 0.06 um2 at every SRAM input, and the cell
LEF read without the diode cell's gate area (runs/nineteenth-pass.rst).
``make signoff THREADS=14 SIGNOFF_ARGS=--record`` ran from a clean clone of
16574b3, started at 07:53 UTC. When detailed route had ended, the run was
stopped, the clone was moved to e7d9e86 (the ECO stage's buffers at every
input over the ratio, and its pin buffer reach of 120 um) and ``make
signoff`` ran again from the ECO stage, whose inputs alone had changed
(the clone came to 981a89a, whose flow is that of e7d9e86). Every stage up
to detailed route ran once, at 16574b3, and its inputs are those of
e7d9e86. The run was stopped in the ECO stage's second round, so that the
work could be committed: this pass has no final layout and no sign-off.

Placement and global route
--------------------------

Synthesis (62,446 cells) and placement ran as in the nineteenth pass.
Global route's antenna repair now counts a diode by its diffusion only.
It found 1,101 violations in its first pass (144 jumpers on 131 nets,
3,741 diodes), 219 in its second (20 jumpers, 963 diodes) and 73 in its
third (1 jumper, 520 diodes), and left 36 nets over the ratio (5,224
diodes in all, against 3,854 in the nineteenth pass). Slack on the global
route's estimate: setup +0.97 ns, hold +0.07 ns.

Detailed route
--------------

The first route ended after iteration 15 at 18 violations (37,595 after
iteration 0). check_antennas then found 168 nets over the ratio, with 125
of the 174 pins over it at SRAM inputs (109 on met4) and 49 at cell
inputs, and the antenna round added 1,602 diodes on 250 nets.
Its route restarted from 8,082 violations, reached 34 after iteration 13,
stood there to iteration 16, and ended after iteration 20 at 56 (52 metal
spacing and 4 shorts, all on met4, between y = 700 and 1,100 um at x = 0
to 500, 1,800 to 1,900 and 2,200 to 2,300 um, beside the corner-turn
macros). check_antennas then found 59 nets over the ratio, with 53 of the
60 pins over it at SRAM inputs (41 on met4) and 7 at cell inputs: the
diodes, now counted by their diffusion alone, no longer pass them.

ECO stage, first round
----------------------

The routed extraction gave setup +0.789 ns, hold +0.058 ns and 354 slew
misses. The round sized 24 drivers and added 46 slew buffers, 52 buffers
at SRAM pins over 0.45 ns (ct_mem[0]'s addr0[1], at 0.495 ns, found no
free place within 120 um) and 20 clock pads (19 in front of clk_core
leaves, one in front of the clk_host tree's root feed net).

Of the 60 inputs over the antenna ratio, 13 got a buf_8 of their own, 7 had
just got a slew buffer, and 40 found no free place within 120 um: 39 data
inputs of the averaging macros (17 on avg_mem[5], 8 on avg_mem[1], 5 each
on avg_mem[3] and avg_mem[7], 2 each on avg_mem[4] and avg_mem[6]) and one
of ct_mem[0]. Those pins lie on the face of each averaging macro towards
the die's edge: avg_mem[5]'s din0[8] is at y = 45.2 um, and the 44.7 um
between that macro and the die's south edge hold no row and no cell along
the macro's width (read on the routed database), so neither a diode nor a
buffer can go beside the pin.

The round's route ended at 2 violations. check_antennas then found 48
nets over the ratio (55 pins), and the antenna round added 555 diodes on 73
nets. Its route restarted from 4,491 violations and ended at 12, and 22
nets were left over the ratio: 21 at SRAM inputs (20 on met4) and one at
a cell input (met1).

ECO stage, second round
-----------------------

The first round's extraction gave setup +0.959 ns, hold +0.011 ns and 45
slew misses. The round buffered all 5 SRAM pins over 0.45 ns. Of the 22
inputs over the antenna ratio, 20 found no free place within 120 um: 19
data inputs on the averaging macros' outer faces (6 on avg_mem[5], 5 each
on avg_mem[1] and avg_mem[7], 2 on avg_mem[4], 1 on avg_mem[3]) and one on
ct_mem[1]. The run was stopped in this round, before its route.

Trial: taking the net's diodes out
----------------------------------

On this pass's routed database (5_2_droute.odb), a scratch session ran the
first round's selection and pin buffers, and where no place was found took
out the diodes on the pin's net and sought a place again. With a buf_8,
buf_4 or buf_2 alike, 39 of the 60 inputs still found none, the same 39
data inputs on the outer faces: taking the diodes out freed no place
within reach of them. The change was not committed.

What is left
------------

- The 39 averaging-macro data inputs on the outer faces cannot be
  protected from where they are: their wires come along a strip without
  rows. A floorplan with rows in those strips, or with the write faces
  turned inwards, would let a diode or buffer go beside them; neither was
  tried.
- Counted by its diffusion alone, a diode raises a net's limit on met2 to
  met4 by 174 (0.4347 um2 at 400 per um2), so the repair's diodes (5,224
  after global route, 1,602 more after detailed route, 555 in the ECO
  round) pass few of the SRAM inputs that the 0.06 um2 gate area puts
  over the ratio. Where they sit was not studied.
- No sign-off ran on this pass, so its antenna, timing, clock and pin
  slew figures are not known.
