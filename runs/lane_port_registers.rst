Lane port registers (design review R9)
======================================

The plan holds registers on port paths within 30 ps of their clock's mean arrival at every
corner, which is tighter than sign-off's own bar (5% of the period, 36.8 ps). The lane's whole
run of commit 9b4363b missed the plan::

    pass port_skew/func/SS/core_clk 0.033619 ns (at most 0.036764),
         u_classify.u_stats.st_valid$_SDFFE_PP0P_/CLK at 0.3817, mean 0.3481

Cause
-----

The sign-off counts as port registers every register on a path from or to a port, and
``core_rst_n`` is a port, so about 2,450 registers with a synchronous reset count. Their
arrivals at SS on the old lane, against the mean of all registers, spread from -20 to +30 ps
(timing run on the routed lane, derated arrival). ``st_valid`` sat alone on a deep branch: its
leaf buffer, a BUFx4 behind another BUFx4 at 50 ps of slew, drove it and nothing else.

Fix
---

After the clock tree, the lane's clock script moves each port register whose arrival is more
than 12 ps from the mean onto the nearest leaf net, within 40 um, that is driven from the same
clock gate (or from the ungated tree) and whose registers arrive within 4 ps of the mean, at
most three registers per net (commit 39d3eb1, settings ``port_skew_target``,
``port_leaf_window``, ``port_leaf_reach`` and ``port_leaf_takes``). In the lane of the whole run
below it moved 7 registers. The other far registers had no such net in reach, mostly because
the leaves near the mean belong to other clock gates.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - func SS
     - func TT
     - func FF
     - shift SS
   * - whole run, commit 9b4363b
     - 33.6 ps
     - 22.8 ps
     - 16.0 ps
     - 33.6 ps
   * - whole run in ``make signoff``, commit 4beae29
     - 21.6 ps
     - 17.5 ps
     - 18.0 ps
     - 26.3 ps

The lane now meets the plan's 30 ps at every corner and in both modes. The runs between them
also changed the RTL, the repair ratio and the reset pin, which move the whole tree, so this
table does not show how much of the gain the step alone gave. A lane flow of the same commit
without the step (run E in the record *Lane internal setup margin*) was not signed off.
