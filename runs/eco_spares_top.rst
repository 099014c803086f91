Top spare cells, round 1
========================

The round ``eco_spares_1`` (specification, section Spare cells) was first run on the top's
last 1.41 GHz round, ``eco_141_2``, while the functional round that precedes it was being
written. This record covers that trial. The round in its place after ``eco_boundary_1``, and
the revision's sign-off, are in the record "Boundary filter control in the 1.41 GHz top". The build is ``/var/cache/floatstone-tmc/build/h_spare/tmc_top``, with links to the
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

The 1.41 GHz configuration was run on this layout with ``-D round=../h_spare/tmc_top/eco_spares_1
--only constrained,slack,electrical,frozen,structure,placement``::

    PASS  structure    6 of 6 items passed, 67 s
    PASS  placement    4 of 4 items passed, 91 s
    FAIL  frozen       4 of 6 items passed, 223 s
            fail clock_tree: 62 changes: spare_n00_flop (added), spare_n01_flop (added), ...
            fail logic: 62 changes: spare_n00_flop (added), spare_n01_flop (added), ...
    PASS  electrical   13 of 13 items passed, 370 s
    PASS  slack        36 of 36 items passed, 373 s
    PASS  constrained  19 of 19 items passed, 3226 s
    figures: ... period_ns=0.70922 setup_slack_ns=0.000858 hold_slack_ns=0.002202

A copy of the configuration with ``except = ["spare*"]`` and a reason in its ``[frozen]`` table
passed frozen, 7 of 7 items, with the note that the exception allows 62 changes in each of
clock_tree and logic. The spare gates were not listed as changes.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - ``eco_141_2`` (release run)
     - ``eco_spares_1``
   * - setup slack at SS
     - +0.526 ps
     - +0.858 ps
   * - hold slack at FF
     - +2.202 ps
     - +2.202 ps
   * - timed endpoints
     - 103,806
     - 103,806

Routing, antennas, the clocks, the SDC, crossings, power, IR drop, DRC and LVS were not run on
this layout, and no GDS was written for it.
