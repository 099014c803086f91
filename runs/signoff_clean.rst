Clean make signoff of commit 681b16d
====================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh checkout of commit 681b16d with an empty
build folder (``/var/cache/floatstone-tmc/clean5``). It built both levels to GDS and their
views, ran the lane's whole sign-off, then the top's, then every own check on the same
layouts. Both levels ended in SIGNOFF PASS. The target took 2 h 33 min (9,178 s) and peaked at
25 GB; side runs were stopped while it was short of memory. It exits with an error because one
own check, the route columns of design review R14, fails. That miss is an open item.

The lane's layout is the same as in the run of commit 4beae29 (same netlist and figures). The
top differs by the hold pass at the sign-off clock (``runs/top_hold.rst``), and the flat run
now takes the port budgets' reference from the top's own registers.

Lane
----

::

    PASS  slack        36 of 36 items passed, 604 s
    PASS  drc          3 of 3 items passed, 1627 s
    PASS  gatesim      24 of 24 items passed, 1713 s
    PASS  mutants      2 of 2 items passed, 1779 s
    PASS  ir           2 of 2 items passed, 1836 s
    PASS  sdc          20 of 20 items passed, 2875 s
    figures: synth_cells=94387 die_area_um2=44065 cell_area_um2=22682 power_mw=110.29
      setup_slack_ns=0.024559 hold_slack_ns=0.004472
    SIGNOFF PASS tmc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record

Setup +24.6 ps, hold +4.5 ps at FF, clock skew 41.3 ps, registers on port paths within 26.3 ps
of the mean, IR drop 0.59%, 110.3 mW, mutants 26 of 30 and 20 of 20, coverage 99.8% of lines
and 99.0% of branches, 125,179 cells after routing.

Top
---

::

    PASS  crossings    8 of 8 items passed, 176 s
    PASS  gatesim      24 of 24 items passed, 954 s
    PASS  slack        36 of 36 items passed, 1023 s
    PASS  mutants      2 of 2 items passed, 1456 s
    PASS  lvs          7 of 7 items passed, 1640 s
    PASS  ir           2 of 2 items passed, 2110 s
    PASS  drc          3 of 3 items passed, 3579 s
    PASS  sdc          23 of 23 items passed, 5274 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: synth_cells=47031 cell_area_um2=14362 power_mw=517.12 setup_slack_ns=0.006314
      hold_slack_ns=0.01032
    SIGNOFF PASS tmc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - commit 4beae29 (run alone)
     - this run
   * - verdict
     - FAIL, slack
     - PASS
   * - setup at SS
     - +5.8 ps
     - +6.3 ps (``core_rst_n`` to ``u_rst.core_rst_q``)
   * - hold at FF
     - -2.4 ps, ``core_rst_n``
     - +10.3 ps (the same path)
   * - lane model's minimum period
     - +28.3 ps
     - +28.3 ps
   * - gate-level runs from every start
     - 24 of 24
     - 24 of 24
   * - static IR drop, VDD / VSS
     - 1.74% / 1.70%
     - 1.74% / 1.70%
   * - crossings, mutants (all / control)
     - 8 of 8, 27 of 30 / 18 of 20
     - 8 of 8, 27 of 30 / 18 of 20
   * - registers on port paths from the mean, clock skew
     - 29.8 ps, 58.4 ps
     - 29.8 ps, 58.4 ps
   * - cells after routing, power
     - 101,321, 517 mW
     - 101,944, 517 mW
   * - whole run time
     - 4,633 s
     - 5,274 s

The reset input now sets both the worst setup and the worst hold of the top, so it has 16.6 ps
of window left at 1.36 GHz. The 1.41 GHz rounds must keep it in view.

Own checks
----------

Passed: floorplan and scan targets, equivalence of the synthesized and routed netlists of both
levels, scan shift through every chain (lane 8 chains of 4,298 to 4,300 flops, top chains of
6,432, 6,433, 6,433 and 192), four-state reset at both levels (192,295 control bits after reset,
none unknown, at the top), lane utilisation 61.8%, lane skew 38.3 ps at SS and 26.1 ps at FF,
SLVT (lane 12.4%, top 22.7%), IR split 2.33% on VDD and 2.27% on VSS against 3%, and flat timing
of the top with its four lanes:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold FF
     - skew across the hierarchy, SS / FF
   * - func
     - +1.7 ps
     - +4.7 ps
     - 93.2 / 48.5 ps
   * - shift
     - +199.7 ps
     - +4.7 ps
     - 93.2 / 48.5 ps

Failed: the route columns west of lane 1 (``make top-columns``, listed as ``top_columns``):
70 gcell edges of the south strip one track over, M4 at 83.9% and M6 at 73.6% of the tracks
left after blockages and the router's adjustment (41.9% and 45.6% of all tracks). The global
route is the same as in the run of commit 4beae29 (``runs/top_columns.rst``).
