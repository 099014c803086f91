Integration notes
=================

This page is for the chip team that places FLOATSTONE-TMC between the four tile encoder cores
and the loop-filter and entropy stage. The ports and protocols are in the interface document,
and the structure and budgets in the specification.

Placement in the chip
---------------------

The block is a 6:1 rectangle whose width is fixed by its neighbours. Its north edge faces the
tile encoder cores: the decision and sample ports of tile k and the scan ports of lane k lie
above lane k, in tile order from west to east. The merged-record and statistics ports are on
the south edge of the west block. The ring ports, the ring clock and the top's own scan ports
are on the west edge. ``core_clk`` and ``core_rst_n`` enter at the centre of the south edge.

Signals route inside the block on M1 to M7. M8 and M9 carry only the supply straps, and the
chip's bumps land on them at a 50 um pitch.

Clocks and resets
-----------------

``core_clk`` is shared with the tile encoder cores. Their stream registers and the block's
input registers are timed against 40% of the period outside the block, the south stage against
45%, and every port counts from the mean clock arrival at the block's port registers. Give the
block's ``core_clk`` pin a latency that matches the neighbours' registers.

``ring_clk`` is asynchronous to ``core_clk``. The ring master must keep one access in flight on
the whole ring and wait for each response.

The tile encoder cores must be reset together with the block, because a core reset loses every
CTU in flight and the four tiles must restart at the first CTU of one picture. Hold
``core_rst_n`` low for at least 64 ``core_clk`` cycles and ``ring_rst_n`` for at least 4
``ring_clk`` cycles.

Test
----

In scan shift both clocks run at 100 MHz and ``scan_en`` is high. Lane k's chains are
``scan_in[8k+7:8k]`` and ``scan_out[8k+7:8k]``. Chains 32 to 34 hold the top's ``core_clk``
registers and chain 35 its ``ring_clk`` registers. SRAMs are disabled while ``scan_en`` is high,
so their contents survive a shift.

.. list-table::
   :header-rows: 1

   * - chains
     - flops per chain
     - shift of one pattern at 100 MHz
   * - lane chains, 0 to 31
     - 4,298 or 4,299
     - 43.0 us
   * - top ``core_clk`` chains, 32 to 34
     - 6,432 or 6,433
     - 64.3 us
   * - top ``ring_clk`` chain, 35
     - 192
     - 1.9 us

The top's three ``core_clk`` chains are the longest, so they set the tester's shift time of
6,433 cycles a pattern. The top has about 19,300 ``core_clk`` flops and three scan port pairs
of its own on the west edge. Chains of the lanes' length would need two more pairs, and the
ports stay as they are for both revisions, because the pins are frozen for the clock raise.

Hand-off views
--------------

``make views`` builds the routed database, DEF, GDS, netlist and SPEF of both levels, the lane's
abstract (LEF and one Liberty file per corner), and the constraints of each mode in
``constraints/``. The lane's Liberty files are written one corner per session from constraints
without a driving cell, so that the fast view carries the fast clock-to-output.

The 1.41 GHz revision of the lane comes from ``make lane-eco-141``, which writes each ECO round's
database, DEF, GDS, netlist and SPEF next to the base's as ``eco_141_N``, and from
``make lane-abstract-141``, which writes the last round's LEF and Liberty views under the
1.41 GHz constraints into ``build/tmc_lane/views_141``, with the round's GDS as
``6_final.gds``. You can place the top against them with
``LANE_VIEW_DIR=build/tmc_lane/views_141``. The LEF of round 1 is the same as the base's, since
pins and outline are frozen.
