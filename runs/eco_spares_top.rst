Top spare cells, round 1
========================

The round ``eco_spares_1`` (specification, section Spare cells) was run on the top's last
1.41 GHz round, ``eco_141_2``, because the functional round that will precede it was not yet
written. The build is ``/var/cache/floatstone-tmc/build/h_spare/tmc_top``, with links to the
``eco_141_2`` database, DEF, SPEF, constraints and netlist and to the base's ``6_final.def``.
The router ran with 4 threads.

Placement
---------

The round laid 33 islands along the south strip at 40.58 um, 14 along the north strip at
81.67 um and 15 on the west block's lattice. The fullest rows pushed a cell up to 3.42 um from
its island's place, which is why places are planned at 47 um::

    flow: 62 islands of 9 cells, 558 spare cells, each cell at most 3.42 um from its place
    flow: every row of 1780 within 50 um of an island
    flow: eco_spares_1 558 added, 0 removed, 0 resized, 0 moved
    flow: eco_spares_1 leaves 1658 of 101944 base cells touched (1.63%), farthest move 2.92 um

A first version planned at 48 um and put each island whole into one free stretch of a row. The
nearest stretch of 3.08 um lay up to 10.3 um from a place (island s24, under lane 2), and the
round stopped at island s04, 3.37 um out. Placing each cell on its own, the widest first,
brought the farthest cell to 3.42 um.

Routing and timing
------------------

The incremental global route of the 124 tie nets ended without overflow. The detailed route
started from 53 violations on M2 and ended with none. The whole round took
19 s of wall time and 2.6 GB.

.. list-table::
   :header-rows: 1

   * - figure, the round's own report
     - start (``eco_141_2``)
     - after the round
   * - standard cells
     - 102,323
     - 102,881
   * - setup WNS at slow
     - 4.838 ps
     - 4.838 ps
   * - setup TNS at slow
     - 0 ps
     - 0 ps
   * - hold WNS at fast
     - 9.048 ps
     - 9.049 ps
   * - SLVT share
     - 22.8%
     - 22.7%

Checks
------

``make top-spares`` on the round's DEF passed, with the farthest row point 48.22 um from an
island, and ``make top-spares-bad`` failed the case with island s16 left out on 177 stretches
of row. The equivalence of the round's netlist with the RTL was proved once the netlist copy
left the 62 unloaded spare flops out (the copy first stopped on them as flops whose ``SE`` does
not follow ``scan_en``). The scan shift check passed on the round's netlist.

Sign-off of the 1.41 GHz configuration on this layout (``-D round=../h_spare/tmc_top/eco_spares_1``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - structure, placement, slack, electrical
     - pass
   * - frozen
     - fail on clock_tree and logic, 62 changes, each a spare flop added; the spare gates pass
   * - frozen, with ``except = ["spare*"]`` in a copy of the configuration
     - pass, 7 of 7 items

Routing, antennas, DRC, LVS, the clocks and the power checks were not run on this layout.
