Release 1.2 sign-off runs
=========================

``signoff run signoff/NAME.toml --release`` ran on the configurations one at a time, in the
checkout ``/work/main`` with the build ``/var/cache/floatstone-tmc/build``.
The layouts are those of the corrected RTL (run record "RTL corrections and the new layouts"):
the lane of commit d473063 with its 1.41 GHz round, and the top of commit 98bba6b with its two
1.41 GHz rounds and the two rounds of the boundary revision. Each release run compares its main
figures with the row that the configuration's ``--record`` run on the same layout wrote to
``runs/signoff.csv``. The runs below are of 27 and 28 December, and all five passed. After the
last of them, at commit 3ca8c24, every input file that each of the five runs hashed (33 and 34
for the lanes, 59 and 60 for the tops, 60 for the boundary revision) had the same sha256 in the
checkout and the build as in that run, so the five runs hold for the commit that records them,
release 1.2.

tmc_lane, 1.36 GHz
------------------

Commit c071e0f (its record from the run of commit d473063), 19:52 to 20:34 UTC, 2,544 s, alone
on the machine::

    PASS  bench        15 of 15 items passed, 80 s
    PASS  slack        36 of 36 items passed, 403 s
    PASS  lvs          7 of 7 items passed, 426 s
    PASS  gatesim      24 of 24 items passed, 1281 s
    PASS  drc          3 of 3 items passed, 1311 s
    PASS  mutants      2 of 2 items passed, 1319 s
    PASS  ir           2 of 2 items passed, 1527 s
    PASS  clocks       10 of 10 items passed, 2491 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=109.39 period_ns=0.73529 setup_slack_ns=0.022257
      hold_slack_ns=0.006798 ...
    SIGNOFF PASS tmc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The excerpt is shortened; every check passed. Its bench holds the three tests of
``runs/lane_mutants.rst``, so of the 33 input files only the lane testbench and the design
description differ from the recorded run's. Setup +22.3 ps at SS, hold +6.8 ps at FF, shift
setup +899.1 ps, port registers within 34.9 ps of the mean at SS (at most 36.8 ps), clock slew
35.9 ps, IR drop 0.57% on ``VDD`` and 0.56% on ``VSS``, 109.4 mW, coverage 99.8% of lines and
99.0% of branches, mutants 29 of 30 (two more proved equivalent, one set aside) and 20 of 20.
The one survivor is the ALF unit's clock gate held open, argued in ``runs/lane_mutants.rst``.


tmc_lane_141, 1.41 GHz
----------------------

Commit c071e0f (its record from the run of commit ef463a4), 21:49 to 22:26 UTC, 2,223 s, alone
on the machine::

    PASS  bench        15 of 15 items passed, 97 s
    PASS  slack        36 of 36 items passed, 344 s
    PASS  frozen       6 of 6 items passed, 391 s
    PASS  lvs          7 of 7 items passed, 699 s
    PASS  drc          3 of 3 items passed, 1146 s
    PASS  mutants      2 of 2 items passed, 1182 s
    PASS  gatesim      24 of 24 items passed, 1246 s
    PASS  ir           2 of 2 items passed, 1273 s
    PASS  clocks       10 of 10 items passed, 1991 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=112.04 period_ns=0.70922 setup_slack_ns=0.011308
      hold_slack_ns=0.006787 ... cells_touched=6
    SIGNOFF PASS tmc_lane_141: 30 passed; not applicable: antenna, rebuilt, levels, faults

The excerpt is shortened; every check passed. Its bench holds every test of the lane bench,
``gating``, ``start_ahead`` and the three tests of ``runs/lane_mutants.rst`` among them, which
the recorded run of commit ef463a4 lacked. Setup +11.3 ps at SS (``reg_in_data[39]`` into
``u_ctl.out_q[19]``), hold +6.8 ps at FF, shift setup +899.1 ps, port registers within 34.9 ps
of the mean at SS (at most 35.5 ps), clock slew 35.9 ps, IR drop 0.57% on ``VDD`` and 0.56% on
``VSS``, 112.0 mW, coverage 99.8% of lines and 99.0% of branches, mutants 29 of 30 and 20 of 20,
the round's 6 cells touched.

tmc_top, 1.36 GHz
-----------------

Commit 671eee6 (its record from the run of commit 350f504), 18:49 to 19:48 UTC, 3,581 s, beside
simulations of the lane bench on four threads for its first 45 minutes::

    PASS  bench        16 of 16 items passed, 124 s
    PASS  slack        36 of 36 items passed, 386 s
    PASS  gatesim      24 of 24 items passed, 537 s
    PASS  power        4 of 4 items passed, 1049 s
    PASS  ir           2 of 2 items passed, 1948 s
    PASS  lvs          7 of 7 items passed, 2388 s
    PASS  mutants      2 of 2 items passed, 3176 s
    PASS  drc          3 of 3 items passed, 3424 s
    PASS  clocks       16 of 16 items passed, 3561 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=46865 ... power_mw=512.05 period_ns=0.73529
      setup_slack_ns=0.025898 hold_slack_ns=0.012229 ...
    SIGNOFF PASS tmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The excerpt is shortened; every check passed, and the 59 input files had the sha256 of the
recorded run. Setup +25.9 ps at SS, hold +12.2 ps at FF, shift setup +323.1 ps, port registers
within 19.2 ps of the mean at SS (at most 36.8 ps), clock slew 39.2 ps, IR drop 1.73% on ``VDD``
and 1.68% on ``VSS``, 512.0 mW, DRC and LVS clean, 24 of 24 gate-level runs, coverage 98.9% of
lines and 97.5% of branches, mutants 27 of 30 and 18 of 20. The mutants check noted that its
proofs of the survivors had not finished within 45 minutes, so the counts come from simulation;
the five survivors (17, 19, 28, 90 and 91) are those that ``runs/top_mutants.rst`` argues
change no output that the interface defines.

tmc_top_141, 1.41 GHz
---------------------

Commit c071e0f (its record from the run of commit 98bba6b), 20:40 to 21:45 UTC, 3,879 s, alone
on the machine::

    PASS  bench        16 of 16 items passed, 156 s
    PASS  frozen       6 of 6 items passed, 354 s
    PASS  slack        36 of 36 items passed, 442 s
    PASS  gatesim      24 of 24 items passed, 592 s
    PASS  ir           2 of 2 items passed, 2316 s
    PASS  lvs          7 of 7 items passed, 2381 s
    PASS  mutants      2 of 2 items passed, 3275 s
    PASS  drc          3 of 3 items passed, 3775 s
    PASS  clocks       16 of 16 items passed, 3850 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=524.55 period_ns=0.70922 setup_slack_ns=0.007987
      hold_slack_ns=0.012723 ... cells_touched=244
    SIGNOFF PASS tmc_top_141: 31 passed; not applicable: antenna, rebuilt, faults

The excerpt is shortened; every check passed, and the 60 input files had the sha256 of the
recorded run. Setup +8.0 ps at SS, hold +12.7 ps at FF, shift setup +323.1 ps, port registers
within 19.1 ps of the mean at SS (at most 35.5 ps), clock slew 39.2 ps, IR drop 1.77% on ``VDD``
and 1.72% on ``VSS``, 524.6 mW, DRC and LVS clean, 24 of 24 gate-level runs, coverage 98.9% and
97.5%, mutants 27 of 30 and 18 of 20 with the same five survivors, 244 cells touched by the two
rounds.

tmc_top_141_boundary, 1.41 GHz with TOP_CFG
-------------------------------------------

Commit 3ca8c24 (its record from the run of commit 1177e64), 00:17 to 01:41 UTC on 28 December,
5,008 s (the checks' own clock ends at 4,981 s), alone on the machine with 47 GB of memory and
64 GB of swap::

    PASS  frozen       7 of 7 items passed, 723 s
    PASS  gatesim      24 of 24 items passed, 846 s
    PASS  power        4 of 4 items passed, 1740 s
    PASS  ir           2 of 2 items passed, 2971 s
    PASS  lvs          7 of 7 items passed, 3081 s
    PASS  mutants      2 of 2 items passed, 3533 s
    PASS  routing      6 of 6 items passed, 3787 s
    PASS  drc          3 of 3 items passed, 4674 s
    PASS  clocks       16 of 16 items passed, 4978 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=47349 ... power_mw=524.63 period_ns=0.70922
      setup_slack_ns=0.011135 hold_slack_ns=0.012723 ... cells_touched=744
    SIGNOFF PASS tmc_top_141_boundary: 31 passed; not applicable: antenna, rebuilt, faults

The excerpt is shortened; every check passed, and the 60 input files had the sha256 of the
recorded run. Its levels check read the ``tmc_lane_141`` release run above. Setup +11.1 ps at SS
(``u_rec_stage2.out_data[90]`` into ``u_rec_stage1.out_data[90]``), hold +12.7 ps at FF, shift
setup +323 ps, port registers within 19.1 ps of the mean at SS, 16.2 ps at TT and 17.5 ps at
FF (at most 35.5 ps), clock slew 39.2 ps, IR drop 1.77% on ``VDD`` and 1.72% on ``VSS``,
524.6 mW, DRC and LVS clean, 24 of 24 gate-level runs, coverage 98.9% of lines and 97.5% of
branches on the patched RTL and bench, mutants 27 of 30 and 18 of 20 with the same five
survivors (their proofs had not finished within 45 minutes, so the counts come from simulation),
683 cells added and 61 resized, 744 touched against ``eco_141_2``, none removed or moved.

Earlier run of tmc_lane_141
---------------------------

The first release run of ``tmc_lane_141`` passed on the bench before commit c071e0f, which
added three tests to the lane bench (``runs/lane_mutants.rst``), so it was run again.

Commit 392834f (its record from the run of commit ef463a4), 18:12 to 18:44 UTC,
1,893 s, beside ``make views-check`` of the 1.36 GHz views for its first 10 minutes::

    PASS  bench        15 of 15 items passed, 98 s
    PASS  slack        36 of 36 items passed, 316 s
    PASS  frozen       6 of 6 items passed, 348 s
    PASS  lvs          7 of 7 items passed, 596 s
    PASS  drc          3 of 3 items passed, 1121 s
    PASS  gatesim      24 of 24 items passed, 1134 s
    PASS  mutants      2 of 2 items passed, 1183 s
    PASS  ir           2 of 2 items passed, 1298 s
    PASS  clocks       10 of 10 items passed, 1753 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=112.04 period_ns=0.70922 setup_slack_ns=0.011308
      hold_slack_ns=0.006787 ... cells_touched=6
    SIGNOFF PASS tmc_lane_141: 30 passed; not applicable: antenna, rebuilt, levels, faults

The excerpt is shortened; every check passed. It was the lane's first whole run at 1.41 GHz
whose runs include ``gating`` and ``start_ahead``, which the recorded run of commit ef463a4
left out. Setup +11.3 ps at SS (``reg_in_data[39]`` into
``u_ctl.out_q[19]``), hold +6.8 ps at FF, shift setup +899.1 ps, port registers within 34.9 ps
of the mean at SS (at most 35.5 ps), clock slew 35.9 ps, IR drop 0.57% on ``VDD`` and 0.56% on
``VSS``, 112.0 mW, coverage 99.8% of lines and 99.0% of branches, mutants 26 of 30 (two more
proved equivalent, one set aside) and 20 of 20, the round's 6 cells touched.
