Top route usage west of lane 1
==============================

Design review finding R14 asks that the long nets of the south strip west of lane 1 stay under
70% of the M4 and M6 tracks, with no overflow. ``make top-columns`` measures this on the top's
global route, and ``make top-columns-bad`` shows that the check fails on a strip of ten rows
that carries 200 wires.

Method
------

The check reads ``5_1_grt.odb`` and takes the route from the guides that the global route
stage stores in it (1,617,997 guides on the layout below), so nothing is routed again. A
layout without guides, such as the bad case, is routed once with the stage's layer settings.
The region runs from the core's west edge to the west edge of ``u_lane1`` (851 gcell columns of
0.57 um, 0.57 to 485.64 um). The south strip is the 97 gcell rows below the lanes (to 55.29 um),
and every figure is also given over the full die height.

For each gcell column and layer the check counts the wires that cross its gcell edges, once
for each net. A horizontal layer is counted at the column's east edge, a vertical one at the
edges between its rows. Two capacities are summed over the same edges:

* tracks, the router's own track count of each gcell;
* adjusted tracks, what is left after the grid's blockages and the stage's layer adjustment
  (M2 50%, M3 30%, M4 25%, M5 to M7 20%).

The router stores for each gcell the track count and a usage that includes the tracks taken
by blockages and the adjustment, so the adjusted capacity is the track count less the stored
usage plus the guides' own demand. An edge overflows where the stored usage exceeds the track
count. On the layout below that gives 70 tracks over 70 edges in the strip, and the router's
congestion report lists the same 70 tracks on 68 gcells of the region. The check fails if
the guides ever exceed the stored usage, which would mean that the two disagree.

The check judges the adjusted tracks, as the earlier trial routes of the top did. The fullest
column of each layer is therefore the one with the highest share of its adjusted tracks. In a
column that an M5 strap crosses (about one in ten), the grid's M2 to M5 via stacks leave half
of the M4 tracks adjusted, against about 72% in the others, so the fullest M4 column is
usually one of these.

Layout of commit 4beae29
------------------------

The layout is the signed-off top of commit 4beae29. A scratch build of commit 50bd3cd, whose
top flow is the same, gave the same route to the digit (final congestion report identical,
setup WNS -91.3 ps at the repair target).

.. list-table:: Fullest column of each layer in the south strip
   :header-rows: 1

   * - layer
     - column (um)
     - tracks
     - adjusted
     - nets
     - wires
     - of tracks
     - of adjusted
   * - M2
     - 222.30
     - 1,433
     - 443
     - 270
     - 295
     - 20.6%
     - 66.6%
   * - M4
     - 200.64
     - 1,152
     - 576
     - 476
     - 483
     - 41.9%
     - 83.9%
   * - M6
     - 200.64
     - 864
     - 535
     - 392
     - 394
     - 45.6%
     - 73.6%
   * - M3
     - 17.67
     - 1,552
     - 779
     -
     - 516
     - 33.2%
     - 66.2%
   * - M5
     - 36.48
     - 1,164
     - 873
     -
     - 301
     - 25.9%
     - 34.5%
   * - M7
     - 27.93
     - 873
     - 679
     -
     - 308
     - 35.3%
     - 45.4%

The strip overflows on 70 gcell edges by 70 tracks (M2 35, M4 29, M6 5, M3 1). All of the
overflow west of lane 1 lies in the strip. By raw tracks the fullest M4 column would be the one
at 203.49 um with 49.3%.

The nets that cross the fullest M4 column, grouped by the registers or pins at the two ends of
their paths:

.. list-table::
   :header-rows: 1

   * - nets
     - from
     - to
   * - 88
     - merge landing buffer (``u_merge.g_word``)
     - merge output queue (``u_merge.u_out``)
   * - 81
     - lane 0 records (``u_lane0/rec_data``)
     - merge landing buffer
   * - 70
     - merge output queue
     - ``mrg_tdata`` ports
   * - 52
     - statistics reorder beats (``u_srq.g_lane.beats_q``)
     - the same
   * - 33
     - boundary engine 0 results
     - boundary result buffer writes

R14 is not met. M4 and M6 are over 70% of their adjusted tracks and the strip overflows.

Cause
-----

The plan puts the merge in the west block. Global placement put it at the mouth of the west
block and under lane 0 instead: the landing buffer's 4,096 registers at 155 to 284 um and
the output queue's 1,026 registers at 139 to 272 um, in the strip's lowest 20 um. The
``mrg_tdata`` ports stand at 49 to 98 um on the south edge. The merge's own 513-bit buses
(landing buffer to output queue, output queue to ports) then ran along the strip, and the
output bus entered its port row from the east. Of the 70 overflowing edges, 41 lie west of
210 um in rows below 20 um, and 168 of the nets on them run from the output queue to the
ports. The other 29 lie under lane 0 at 30 to 42 um, just below the band that global placement
keeps free along the lanes. The registers that face the lanes' pins (record chain stage 1,
the statistics link ports, the register chain) pile up there, and the record chain from
stage 1 to the landing buffer runs in the same rows (222 of its nets at 335.7 um). At that
column M2 and M4 are full from 34 to 45 um, while the rows below 31 um use 55 to 70% of
their tracks, counting those that blockages and the adjustment take. Meanwhile the west
block's rows below 56 um held cells on about 15% of their area.

Attempts
--------

Each attempt is a change of the top's floorplan script, built in a scratch copy of commit
50bd3cd from synthesis to global route and measured with ``make top-columns``. The flow itself
is unchanged on the branch.

1. Hold the merge output queue (``u_merge.u_out``) in the floorplan's usual square of registers
   over the centre of the ``mrg_*`` ports, at the foot of the west block. The whole merge
   followed it into the west block (landing buffer at 51 to 126 um).
2. As 1, and swap the heights of the record chain and the statistics anchors, so that the
   record chain's stages sit at 0.45 of the strip below the lanes instead of 0.25. The timing
   driven placement after stitching moved record stage 1 back to 39 um, so the chain kept its
   rows, and the output queue's square overflowed more.
3. As 1, but with each output queue register placed over the port that it drives, in the
   ports' order (19 columns of 27 rows from 49 um, each bit's spare register above its head
   register), because the square of attempt 1 took the registers in no particular order, and
   their wires to the ports crossed one another in the strip's lowest rows.

.. list-table:: Global route of the top
   :header-rows: 1

   * - figure
     - 4beae29
     - attempt 1
     - attempt 2
     - attempt 3
   * - strip overflow west of lane 1 (edges, M2 / M4 / M6 / M3)
     - 70 (35 / 29 / 5 / 1)
     - 25 (13 / 8 / 4 / 0)
     - 42 (12 / 17 / 13 / 0)
     - 16 (12 / 4 / 0 / 0)
   * - fullest M4 column, of adjusted (of tracks)
     - 83.9% (41.9%)
     - 69.3% (34.0%)
     - 80.7% (38.8%)
     - 64.9% (32.1%)
   * - fullest M6 column, of adjusted (of tracks)
     - 73.6% (45.6%)
     - 59.1% (36.1%)
     - 67.6% (41.8%)
     - 54.2% (33.2%)
   * - router overflow, whole die (tracks)
     - 93
     - 47
     - 69
     - 36
   * - setup WNS / TNS at the repair target (ps)
     - -91.3 / -30,506
     - -66.8 / -14,358
     - -81.8 / -29,648
     - -51.3 / -1,793
   * - hold WNS at FF (ps)
     - +2.7
     - +0.8
     - -7.0
     - +3.0
   * - cells after global route
     - 97,770
     - 87,007
     - 95,334
     - 85,739

Attempt 3 is the best of the three. It meets the 70% on M4 and M6 and removes all overflow
west of 210 um. The 16 edges that remain, each one track over, lie under lane 0 at 33 to 42 um, where
the record chain from stage 1 (23 of the nets on those edges) and the statistics links run
beside the registers that face the lanes' pins. R14 stays open for them. Holding the stages
lower in the floorplan did not last through placement (attempt 2). A chain stage under lane 0
that gives the merge one 257-bit record bus was the remedy of the first route trial, and it
is a change of the RTL.

Attempt 3 through sign-off timing
---------------------------------

Attempt 3 was then applied to commit 978baa5 (with the hold pass at the sign-off clock) and
built to GDS in the side build ``/var/cache/floatstone-tmc/top_a3``, against the lane of the
clean build of commit 4beae29. The flow's final report read setup +15.1 ps and hold +5.6 ps,
with 96,737 cells (101,944 without the attempt) and 18.9% SLVT. The route column check gave 16
edges over in the strip. The timing group of the sign-off (``--only timing``) failed:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.003153 ns (at least 0), tile3_dec_tdata[27] to
         g_lane[3].u_dec_skid.capture_data[27]$_DFF_P_/D; 40 of 41285 endpoints miss

Hold passed at +10.0 ps at FF. The misses are tile inputs of lane 3 in the north strip, far
from the change, and the worst path carries two hold buffers ahead of the skid register. Why
the flow's own report read these paths 18 ps better than sign-off did was not found in the
time available. The attempt is therefore not in the flow, and the clean sign-off run keeps
the layout without it. Taking it needs a run that also restores the tile inputs' margin.

Not measured
------------

Only the global route was judged, and its timing is the flow's own estimate against the
1.41 GHz repair target. Attempt 3 was also taken through detailed routing, which ended with no
violations. The repair after routing left 8 endpoints short by up to 11.1 ps of the repair
target there, against 19 endpoints and 8.8 ps on the layout of commit 4beae29. No attempt was
extracted or signed off. The earlier figure of 71.9% of M4 came from a script that is not
in the repository and from an older layout, so it is not compared here.
