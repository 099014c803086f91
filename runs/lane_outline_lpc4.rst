Lane outline at four luma samples a cycle
=========================================

The outline in ``flow/tmc_lane/setup.tcl`` was sized from the first synthesis at
``LUMA_PER_CYCLE`` = 8. At 4 the lane has about as many registers but far fewer adders, so its
cell area fell and the old 7,600 sites left the core at 45%. The outline was derived again from
the synthesis at 4, with scan flops counted as the floorplan stage counts them.

Area
----

The floorplan stage swaps each ``DFFHQNx1/x2/x3`` for its scan twin before it sums the cells::

    flow: cells 19264 um2 with scan flops, macros 7326 um2, core 275.40 x 156.60 um (5100 sites), utilisation 61.7%

Cells and SRAMs take 26,590 um2, so 62% needs a core of 42,887 um2.

Shape
-----

The height is no longer taken as given. The top stacks four lanes in a row and keeps 6:1, so a
lane's width and height set the top's width and height together. With the top's current strips
(north 8.64 um, south 40.5 um, set by its route trial), its 110 um west block, channels of
10.8 um and margins of 1.08 um, a lane die of w by h um gives a top of 4w + 144.6 um by
h + 51.3 um. The two meet 6:1 where 4w + 144.6 = 6 (h + 51.3), and with the core area above
that is a lane die of about 278 x 159 um.

.. list-table::
   :header-rows: 1

   * - core rows
     - core sites
     - lane die (um)
     - utilisation
     - top width to height
     - top die (um)
   * - 484
     - 6,100
     - 331.56 x 132.84
     - 61.8%
     - 8.0
     - 1,471 x 245
   * - 536
     - 5,500
     - 299.16 x 146.88
     - 61.9%
     - 6.8
     - 1,341 x 224
   * - 580
     - 5,100
     - 277.56 x 158.76
     - 61.7%
     - 6.0
     - 1,260 x 210
   * - 620
     - 4,800
     - 261.36 x 169.56
     - 61.3%
     - 5.4
     - 1,325 x 221

The top die in the table is the smallest 6:1 die that holds the row, with the spare height in
the south strip or the spare width in the west block. At 484 rows the lane keeps the plan's
height but the top would be 8:1, so its south strip would have to grow by about 61 um to keep
6:1. Above 580 rows the lane gets narrower, but the top's height then binds and only the west
block grows. The outline is therefore 580 rows by 5,100 sites: a core of 275.40 x 156.60 um and
a die of 277.56 x 158.76 um. The sites are rounded to whole hundreds, one M5 and M6 strap
pitch.

The SRAMs keep their places. The line buffer over the edge column on each side now stands
30.3 um apart, and the south edge keeps 83.4 um west and east of the record queue for its 440
and 215 pins.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - before (LUMA_PER_CYCLE 8)
     - after
   * - die
     - 412.56 x 132.84 um
     - 277.56 x 158.76 um
   * - cells with scan flops at the floorplan
     - 21,841 um2
     - 19,264 um2
   * - utilisation at the floorplan
     - 54.4%
     - 61.7%
   * - utilisation after placement
     - 56.3%
     - 63.3%

The RTL of commit 59d6c13 brought the cells to 19,356 um2, 61.9% on the same outline.
``make lane-check`` passes the outline and the utilisation window (55 to 70% after placement)
on the placed lane. The strip heights, the west block and the channels belong to the top and
may still move. Each 1 um taken from the top's strips makes the balanced lane about 0.5 um
taller and 0.8 um narrower. With a south strip of 54 um the balance lies at about 289 x 152 um,
and this lane then leaves the top 6:1 at 1,341 x 224 um, with 87 um more west block than it
needs.
