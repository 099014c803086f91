Top power grid
==============

The whole sign-off of the top (commit 4189f9a) failed static IR drop::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.50% (at most 2)
            fail drop/VSS: 5.09% (at most 2)

Cause
-----

Sign-off draws each lane's current (about 155 mA at the lane's power of 108 mW) at the lane's
centre column, spread over its 29 M6 pin rows, and feeds the net over the top's M9 pins. The
worst voltage stood at the lanes' centres. The drop was made of the M6 pin rows from the
centre to the nearest M7 strap and of the M7 and M8 straps that fed that column: M7 pairs every
10.8 um with 0.544 um between the rails, M8 straps of 1.6 um every 12.96 um, and M9 straps of
1.6 um. A resistor model of that path reproduced 5.51%. In the model, denser M8 alone
(2.0 um every 6.48 um) gave 3.95%, and an M7 pair over each lane's centre brought that to
2.74%. Wider M9 straps, shifted so that each rail's straps cover the bump columns of that
rail, took the rest.

Fix
---

The grid in the top's floorplan script (commits d57de81 and the next M9 change):

.. list-table::
   :header-rows: 1

   * - layer
     - before
     - after
   * - M7
     - pairs of 0.544 um, 0.544 um apart, every 10.8 um
     - pairs of 0.544 um, 0.16 um apart, every 10.68 um, one within 0.11 um of each lane centre
   * - M8
     - 1.6 um every 12.96 um for each rail
     - pairs of 1.6 um, 1.08 um apart, every 5.4 um, centred on the lanes' pin row pairs
   * - M9
     - 1.6 um straps, the bumps of one rail listed on the other rail's straps
     - 20 um straps in the trial; on main, columns of seven 2 um straps at a 3.2 um pitch, each
       rail's bumps on its own columns

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (commit 4189f9a, whole sign-off)
     - after
   * - static drop, VDD / VSS
     - 5.50% / 5.09%
     - 1.73% / 1.70% (trial of the same straps, ``signoff --only power,ir``)

The trial's 20 um M9 straps break the kit's rule M9.W.5 (M9 at most 2 um wide, in the kit's
DRC deck), which the trial had not yet been checked against. Each M9 column is therefore
seven straps of 2 um, 1.2 um apart, 21.2 um across, which still spans a 16 um bump. Sign-off
feeds each net over the M9 pins, so the narrower straps change the drop through the V8 cuts
only.

Routing taken by the straps
---------------------------

The M7 pairs now stand 0.16 um apart instead of 0.544 um, at nearly the same pitch, so they
block about as many M7 tracks as before. Two global routes of the top from commit 4beae29,
with the lane of run D, differ only in the grid (the old grid spliced into a scratch copy of
the floorplan script). The router's final congestion table:

.. list-table::
   :header-rows: 1

   * - figure
     - old grid
     - new grid
   * - M7 capacity (gcell edge tracks)
     - 5,492,700
     - 5,490,041
   * - M6 capacity
     - 2,220,174
     - 2,218,069
   * - M4 / M6 / M7 usage, whole die
     - 20.75% / 20.43% / 1.72%
     - 21.22% / 20.64% / 1.78%
   * - overflow, tracks (M2 / M4 / M6)
     - 162 (76 / 81 / 5)
     - 141 (62 / 49 / 30)

The new grid takes 0.05% of the M7 capacity and 0.1% of M6. The overflow stays in single
tracks on gcell edges with free tracks next to them, and detailed routing ends clean in both.
The fullest M4 column west of lane 1 (design review R14) was not measured on these routes:
the script that read it for commit bd77c55 is not in the repository.
