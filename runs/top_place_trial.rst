Top floorplan, placement and clock tree on stand-in lanes
=========================================================

The top was taken from synthesis to global routing against two stand-in lane abstracts while
the lane is rebuilt at ``LUMA_PER_CYCLE`` = 4. The first is the old lane at 412.56 x 132.84 um
(``lane8``). The second is an intermediate abstract of the new lane, 277.56 x 158.76 um with its
own Liberty views (``mid``). The top netlist is the committed top RTL synthesized with the lanes as
black boxes: 38,676 cells and 16,216 registers. Every figure here rests on abstracts that will be
replaced, so all are estimates. Setup is read at SS against the 1.41 GHz repair target (48.2 ps of
setup uncertainty), hold at FF.

Pin placement
-------------

``make top-route`` stopped at pin placement with PPL-0111::

    [WARNING PPL-0110] Constraint has 515 pins, but only 438 available slots.
    [ERROR PPL-0111] 1 constraint(s) does not have available slots for the pins.

With 412 um lanes the width binds the die at 6:1, so the west block kept its least width of
110 um and the spare room went to the south strip. The record pins had 40% of the west block,
42 um, where 515 pins at two M5 tracks need 49.4 um. The regions are now sized from the port
count at two tracks apart with a quarter spare, statistics first and records after them from the
west end of the west block (5.4 to 98.3 um on the intermediate lane). The die, the west block and
every lane pin position are read from the lane abstract, and the least west block width follows
from the queue SRAMs, so a new lane drops in without edits.

Pipeline stages along the south strip
--------------------------------------

Wire-length placement pulls every stage of a point-to-point pipeline to one end. On ``lane8`` the
first statistics stage of lane 2 stood at x = 156 um with its lane pin at 1,212 um, and the
register chain's second return stage 1,345 um from lane 3. The floorplan now holds the stage
registers at points along each flow during global placement and releases them before scan
stitching:

* the first statistics stage within 220 um of its lane's pins, because the lane leaves 35% of
  the period outside for ``st_ready``, and the second stage no farther than 400 um from the
  reorder queue, because the queue's ready spends about 220 ps in the queue;
* record chain stage 2 between the record pins of lanes 2 and 3, which it grants, and stage 1
  halfway on to the merge, within 220 um of lane 1;
* the register chain return in three even hops from lane 3;
* each boundary engine between the edge column pins of its two lanes;
* each lane's reset copies at the pins and units that they serve.

Each flow has its own height in the south strip, from a quarter of the strip below the lanes
(record chain) to 85% (boundary engines).

The top's scan chains first ran west to east in vertical strips, so chain 34 ended 1,400 um from
its ``scan_out`` port on the west edge and missed the functional output budget by 1,087 ps. Each
chain now runs east along its lower half and back west along its upper half, flops of one clock
net together, and ends at the west edge. Chains 32 to 34 hold 5,341 to 5,342 ``core_clk`` flops,
and chain 35 the 192 ``ring_clk`` flops.

Clock tree
----------

The shared clock tree stage reads the constraints again after the tree is built, and that sources
the platform's clock wire values (51 ohm/um). The tree had been built with M5's values, so the
timing after it put the top's registers at 1,545 ps against 1,218 ps and moved the lane pins
100 ps against them. The top's clock script now restores the clock wire setting after every read
of the constraints. The shared stage should do the same.

The tree came out deep. On ``mid`` the top's registers sat at 1,575 ps, because the builder
padded every branch to the gates that the clock script had moved to the centres of their
registers. Without the move, and with BUFx16f, BUFx12f and BUFx6f, leaf clusters of 32 in
60 um and a 55 ps slew aim at the registers, they came to 768 ps. Below a 45 ps aim the builder
padded again (1,298 ps at 40 ps). The slew aim is an option of the router's own tree builder, so
it belongs in the tool hook for the clock tree (``clock_max_slew`` is set in the top's settings).

The builder drives each lane pin ahead of the top's registers by the lane's longest clock tree
path (437 ps on ``mid``), so the lane's registers would be clocked before the top's by half the
spread of the lane's own tree. The clock script now puts buffers in front of each lane pin until
the lead equals the mean of the shortest and longest paths (351.6 ps on ``mid``, 367.4 ps on
``lane8``). The leads came to 342 to 349 ps.

South strip height
------------------

The intermediate lane is 158.76 um tall, so the height binds the die and the south strip falls to
its least height. At 40.5 um the wires along the strip filled the columns west of lane 1::

    usage: M4 ... south strip west of lane 1 45.6% (overflow 90), worst column 98.4% at x 119.7 um
    usage: M6 ... south strip west of lane 1 45.9% (overflow 5), worst column 86.5% at x 119.7 um

With the SRAM stack at the bottom of the west block it also walled the mouth of the block. On the
intermediate outline with the old lane's timing views the overflow after repair was 909 tracks,
against 168 with the stack top-aligned. At 54 um the
worst columns came to 69.0% of M4 and 53.6% of M6. The die is then 1,341.36 x 223.56 um with a
west block of 196.56 um.

Results
-------

Usage is the router's gcell demand over capacity in the south strip west of lane 1, with the
blockages of an empty route taken out of both. Overflow is the router's count of tracks over the
adjusted capacity after the incremental route of the global-route stage.

.. list-table::
   :header-rows: 1

   * - run
     - lane
     - placed WNS, TNS (ps)
     - tree: top mean, lane pins (ps)
     - global route WNS (ps)
     - overflow
     - M4, M6 worst column
   * - first floorplan
     - lane8
     - -1,086.8, -215,609
     - not built
     - not run
     - not run
     - not taken
   * - stages held, chains looped
     - lane8
     - -128.4, -22,678
     - 1,218, 769 to 790
     - -250.2
     - 547
     - not taken
   * - heights spread, strong tree buffers
     - lane8
     - -80.4, -7,142
     - 912, 475 to 489
     - -234.0
     - 43
     - 42.6%, 33.7%
   * - south strip 40.5 um, gates moved
     - mid
     - -60.7, -3,528
     - 1,575, 1,212 to 1,229
     - -194.2
     - 4,932
     - not taken
   * - south strip 40.5 um, slew aim
     - mid
     - -60.7, -3,528
     - 768, 419 to 426
     - -135.9
     - 6,183
     - 98.4%, 86.5%
   * - south strip 54 um, slew aim
     - mid
     - -13.9, -15
     - 834, 474 to 485
     - -229.0
     - 2,787
     - 69.0%, 53.6%

Not met and not checked
-----------------------

Setup after the tree and at global route is far from closed on either stand-in. The worst paths
at global route on ``mid`` are the record chain hop from stage 2 to stage 1 (-181 ps, with clock
paths that part at the root and hold buffers behind the stage's source multiplexer), the
``st_ready`` inputs of the lanes, the reorder queue's SRAM write data, and the output queues of
both south streams, whose ``tready`` inputs enable 257 and 513 registers through logic instead of
landing in a register. The last two are in the top RTL. The north buffers met the lane's input
timing on both stand-ins (106 ps of slack to ``dec_tdata`` at placement on ``lane8``), but their
output multiplexers take 327 ps from the select registers, more than the 294 ps that a lane
built to its budget leaves.

The overflow left after repair is over the adjusted capacity only, with free tracks in every
gcell, and it sits in the band just under the lanes' south pins. Hold at the end of the clock
tree stage still missed by up to 128.6 ps at FF. Detailed routing, extraction and sign-off were
not run in these trials.
