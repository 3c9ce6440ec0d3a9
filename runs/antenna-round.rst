Antenna round on the routed database
====================================

The detailed-route stage ends with an antenna round: diodes for the nets
that the first route left over the ratio, then a second route. In the third
pass the first route ended at 448 violations and the second route restarted
from 7,136 and ended at 1,444 (runs/third-pass.rst). In the build of 44b23c5
it was 95, then 6,707, then 412. This record compares that round with one
that leaves the rest of the routed block alone.

Both rounds start from the same database, the first detailed route of the
44b23c5 build (95 violations, 108 nets over the antenna ratio, 71 of their
120 pins on SRAM inputs). The old round ran in that build at 14 threads. The
new one ran in a session of its own at 4 threads, with the antenna round of
flow/incremental.tcl and four router iterations.

Cause
-----

repair_antennas places each diode with the legalizer, which moved
neighbouring cells aside, and every wire on a moved cell's pins became open
or shorted. The second route then started over the whole block. In the new
round every cell that the database already held is locked while the diodes
go in, so they take free sites only, and the repair itself takes the wires
off the nets that get a diode. The tool's lines::

    locked 77175
    [INFO GRT-0012] Found 165 antenna violations.
    [INFO GRT-0015] Inserted 879 diodes.
    changes: 879 165 0

The 879 changed instances are the diodes alone, and no further wire had to
be taken off.

Result
------

.. list-table::
   :header-rows: 1

   * - router iteration
     - old round (44b23c5 build)
     - new round (incremental)
   * - 0
     - 6,707
     - 3,146
   * - 1
     - 2,034
     - 606
   * - 2
     - 1,762
     - 435
   * - 3
     - 947
     - 148
   * - last
     - 412 after iteration 5
     - 118 after iteration 3
   * - nets over the ratio after the round
     - 7
     - 2

The new round took 13.6 minutes at 4 threads. It ends close to where the
first route ended (95), so the round no longer undoes the first route. The
same procedure now serves the detailed-route stage and the ECO stage, with
the stage's six iterations.

A second cause sat in the kit views: every SRAM input carried an assumed
gate area of 0.06 um2. The macros' own netlists give 0.6 um2 at each data,
address and select input and 0.222 um2 at each clock input, and at those
areas 60 of the 71 SRAM pins above are within the ratio. flow/kit.sh now
writes the drawn areas. The round above still used the old views, and the
next whole build shows both changes together.

Not checked here: the new round was not run at the stage's six iterations,
and the DRC deck was not run on its database.
