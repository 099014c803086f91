Top global-route trial and strip heights
========================================

The top was taken through floorplan, grid, placement and clock tree with the shared flow stages
and the top's own files, and then routed globally once at the slow corner, with no repair after
the route. The top netlist is the top RTL as it stands, synthesized with the lanes as black boxes,
and with a stand-in ``top_merge`` of the same ports (a 16-word landing buffer on gated clocks, beat
assembly and grants), since the merge is not written yet: 39,160 cells, 15,181 registers. The lane
abstract is a trial abstract at the first floorplan's 206 x 133 um, made by the lane's own
floorplan, pin and grid procedures on a small netlist with the lane's ports and SRAMs. Its clock
pin carries 1.5 fF and an insertion delay of 250 ps at SS and 150 ps at FF. Scan stitching was
skipped. All figures here are estimates for that reason.

Usage is the router's own gcell demand over its capacity, with the blockages of an empty route
taken out of both, so the whole-die rows equal the router's congestion table. "Under lane 0" is the
south strip between the west block and lane 1. "Worst column" is the fullest gcell column of the
south strip west of lane 1.

Cause and fix
-------------

At the plan's 4.32 um the north strip could not hold the skid buffers: each stream has a capture
register and two parked entries, 771 flops, so 1,542 flops stand above each lane. Placement
pushed gates and their enables out of the strip, and the route overflowed by 12,360 tracks, 222%
of M2 in the worst north column. At 8.64 um the north strip is at most 25% used.

The lane's first pin plan packed each 256-bit stream into 24.5 um of its north edge. The top's
ports follow the lane pins, so 771 flops a stream crowded into the same 24.5 um::

    [INFO GRT-9011] Tightest area (303.2, 173.3) (305.5, 175.6) um: 138% of what detailed
      routing can fill; 0.2% of the die is above 100%.

With ``dec_*`` spread over the west half of the lane's north edge and ``smp_*`` over the east half,
overflow fell from 5,836 to 123 tracks. The lane's pin plan must spread them so.

About 840 long nets pass under lane 0, not the 530 of the plan: lane 0's records go to the merge
on a 257-bit bus of their own beside the chain's 257 bits, and the register chain has 98 nets
(out and back). At the plan's 30.24 um the strip under lane 0 averaged 64 to 66% of M4 and M6,
with worst columns over 100% and 338 tracks of overflow. A trial of the RTL with a chain stage
under lane 0, so that one 257-bit bus reaches the merge, took overflow to 54 at 30.24 um. The
south strip is set to 40.5 um for now.

A fence that held the merge, the reorder queue, the ring and the register file in the west block
made things worse (22,983 tracks of overflow, setup WNS -508 ps), because the landing buffer then
sat at the block's east edge with every record wire and the north-strip wires crowding past it.
It was taken out.

Clock gates of the north strip were placed in the west block by placement repair, so their
enables crossed the die. The clock script now moves each gate to the centre of its registers
before the tree is built.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - north, south strip (um)
     - lane pins
     - overflow (tracks)
     - M4, M6 under lane 0
     - M4, M6 worst column
   * - trial_spread
     - 8.64, 30.24
     - spread
     - 338
     - 63.7%, 65.8%
     - 108.7%, 101.3%
   * - trial_n432_s4752
     - 4.32, 47.52
     - spread
     - 12,360
     - not taken
     - 92.3%, 86.5%
   * - trial_n864_s4752
     - 8.64, 47.52
     - spread
     - 145
     - 34.4%, 35.9%
     - 79.8%, 73.0%
   * - trial_n864_s405
     - 8.64, 40.5
     - spread
     - 123
     - 42.3%, 43.4%
     - 88.6%, 79.0%
   * - trial_packed_s405
     - 8.64, 40.5
     - packed
     - 5,836
     - 47.0%, 49.8%
     - 91.9%, 84.3%
   * - trial_stage0_s3024 (RTL variant)
     - 8.64, 30.24
     - spread
     - 54
     - 58.4%, 60.3%
     - 100.6%, 95.8%

Usage per layer of trial_n864_s405, the floorplan now in the setup (die 1,106 x 184 um, west
block 248 um):

.. list-table::
   :header-rows: 1

   * - layer
     - die
     - under lane 0
     - worst column west of lane 1
     - overflow
   * - M2
     - 14.7%
     - 39.6%
     - 76.9%
     - 61
   * - M3
     - 8.5%
     - 16.6%
     - 57.6%
     - 0
   * - M4
     - 17.7%
     - 42.3%
     - 88.6%
     - 59
   * - M5
     - 5.0%
     - 11.0%
     - 49.1%
     - 0
   * - M6
     - 17.7%
     - 43.4%
     - 79.0%
     - 3
   * - M7
     - 2.3%
     - 10.1%
     - 50.9%
     - 0

The lane clock pins were driven 243 to 255 ps ahead of the mean of the top's registers, against
the abstract's 250 ps of insertion, so the trunk follows the lanes' timing models as intended.

Not met and not checked
-----------------------

No run met the goal of no overflow with M4 and M6 under 70% in every column west of lane 1. The
averages under lane 0 are under 70% from 30.24 um up, but the worst columns are not, and the
overflow left at 40.5 um sits under the lane's packed south pins (``rec_data`` in 24.5 um) and at
the mouth of the west block. The next trial needs the lane's south buses spread as the north ones,
and a chain stage under lane 0, before the strip heights are fixed. Setup after the tree missed the
1.41 GHz repair target by up to 252 ps, mostly on the north clock-gate enables, and was not worked
on. The trial did not stitch scan chains, run detailed routing or use the real lane abstract.
