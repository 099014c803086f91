Release 1.0 sign-off runs
=========================

``signoff run signoff/NAME.toml --release`` ran once on each of the four configurations, in the
checkout ``/work/main`` with the build ``/var/cache/floatstone-tmc/build``. Its layouts were
built by ``make views`` from commit 69793ff; the later commits up to the release change only
the 1.41 GHz configurations' design descriptions, the record and documents, not a layout. All
four ended in SIGNOFF PASS; the 1.36 GHz top needed a third attempt, since the first two were
stopped for memory (below). The
base layouts have the same netlist and DEF md5 as the clean ``make signoff`` of commit 681b16d
(``runs/signoff_clean.rst``); only the GDS files' time stamps differ. The 1.41 GHz layouts are
the lane's round 1 and the top's round 2 (``runs/eco_141_lane.rst``, ``runs/eco_141_top.rst``).

A release run compares its main figures with ``runs/signoff.csv`` and may not write it, so each
1.41 GHz configuration first had a run of its own with ``--record`` over the groups that give
those figures (``--only bench,size,placement,routing,power,slack,constrained,exceptions,frozen,
goals``). Both passed every check that they ran. Their first attempt stopped on the power
check, whose workload ran ``core_clk`` at the base period; the 1.41 GHz configurations now have
their own design descriptions at 0.70922 ns (commit e4d66f0).

tmc_lane, 1.36 GHz
------------------

Commit 654fbce, 18:35 to 19:11 UTC, 2,085 s::

    PASS  slack        36 of 36 items passed, 381 s
    PASS  lvs          7 of 7 items passed, 401 s
    PASS  drc          3 of 3 items passed, 1210 s
    PASS  gatesim      24 of 24 items passed, 1217 s
    PASS  mutants      2 of 2 items passed, 1308 s
    PASS  ir           2 of 2 items passed, 1492 s
    PASS  sdc          20 of 20 items passed, 2085 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=110.29 period_ns=0.73529 setup_slack_ns=0.024559 hold_slack_ns=0.004472
    SIGNOFF PASS tmc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +24.6 ps, hold +4.5 ps at FF, skew 41.3 ps, registers on port paths within 26.3 ps of the
mean, IR drop 0.59%, 110.3 mW, mutants 26 of 30 and 20 of 20, coverage 99.8% of lines and
99.0% of branches, 125,179 cells: the clean run's figures.

tmc_lane_141, 1.41 GHz
----------------------

Commit e4d66f0 (its record from commit 99fad9b's ``runs/signoff.csv``), 20:30 to 21:04 UTC,
2,004 s::

    PASS  slack        36 of 36 items passed, 380 s
    PASS  frozen       6 of 6 items passed, 412 s
    PASS  lvs          7 of 7 items passed, 726 s
    PASS  power        3 of 3 items passed, 1207 s
    PASS  gatesim      24 of 24 items passed, 1210 s
    PASS  mutants      2 of 2 items passed, 1276 s
    PASS  drc          3 of 3 items passed, 1281 s
    PASS  ir           2 of 2 items passed, 1413 s
    PASS  sdc          20 of 20 items passed, 1934 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=112.97 period_ns=0.70922 setup_slack_ns=0.011382 hold_slack_ns=0.007729
      cells_touched=5
    SIGNOFF PASS tmc_lane_141: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +11.4 ps, hold +7.7 ps at FF, skew 41.3 ps, registers on port paths within 26.3 ps of
the mean, IR drop 0.62%, 113.0 mW, 5 cells touched (4 added, 1 resized) against the goal of
3,755, mutants 26 of 30 and 20 of 20, coverage 99.8% and 99.0%, 125,183 cells.

tmc_top, 1.36 GHz
-----------------

Commit a7993ed, 23:58 UTC on 25 December to 01:01 UTC on 26 December, 3,777 s, alone on the
machine with 60 GB of swap::

    PASS  gatesim      24 of 24 items passed, 671 s
    PASS  slack        36 of 36 items passed, 745 s
    PASS  power        4 of 4 items passed, 1251 s
    PASS  lvs          7 of 7 items passed, 1922 s
    PASS  ir           2 of 2 items passed, 2297 s
    PASS  routing      6 of 6 items passed, 2871 s
    PASS  mutants      2 of 2 items passed, 2973 s
    PASS  drc          3 of 3 items passed, 3269 s
    PASS  clocks       16 of 16 items passed, 3762 s
    PASS  sdc          23 of 23 items passed, 3764 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=517.12 period_ns=0.73529 setup_slack_ns=0.006314 hold_slack_ns=0.01032
    SIGNOFF PASS tmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +6.3 ps at SS (``core_rst_n`` into the reset synchroniser's register ``u_rst.core_rst_q``),
hold +10.3 ps at FF, shift setup +210.5 ps, skew 58.4 ps, registers on port paths within
29.8 ps of the mean, clock slew 36.5 ps, IR drop 1.74% on ``VDD`` and 1.70% on ``VSS``,
517.1 mW with the lanes' own runs, DRC and LVS clean, crossings 8 of 8, 24 of 24 gate-level
runs, mutants 27 of 30 and 18 of 20, coverage 98.4% and 97.1%, 101,944 placed cells: the
figures of the clean run of commit 681b16d. The levels check found the lane's release run. The
mutants check noted that survivors were not tried for differences that no output uses, the
design being too large; the five survivors are those of ``runs/top_mutants.rst``. The largest
resident set of any of the run's processes was 21.9 GB (``/usr/bin/time -v``), and swap held
31 GB at one reading during the mutant proofs.

Two earlier attempts gave no verdict, each stopped in the mutants check, whose two proofs of the
top's mutants took 23 GB and more each:

* Commit 69793ff, from 19:11 UTC on 25 December: the kernel's out-of-memory killer stopped the
  run's main process at about 19:25, after 12 checks had passed (lock, size, structure, bench,
  placement, design, equiv, crossings, coverage, rtl among them), while the lane's 1.41 GHz
  record run shared the machine (47 GB of memory, 16 GB of swap).
* Commit 2645c2d, from 21:20 UTC, alone, with the swap raised to 40 GB: 18 checks passed
  (lock, size, structure, design, bench, equiv, crossings, coverage, rtl, placement, gatesim,
  grid, parasitics, electrical, corners, slack, macros, power). The two mutant proofs had run
  for 27 minutes with 27 and 29 GB of address space, mostly in swap, and the DRC deck had
  started, when the run was stopped by hand at 21:55 to give the machine to the 1.41 GHz top's
  release run.

tmc_top_141, 1.41 GHz
---------------------

Commit 2645c2d, 21:57 to 23:07 UTC, 4,161 s, alone on the machine with 60 GB of swap::

    PASS  crossings    8 of 8 items passed, 435 s
    PASS  slack        36 of 36 items passed, 558 s
    PASS  frozen       6 of 6 items passed, 699 s
    PASS  gatesim      24 of 24 items passed, 699 s
    PASS  power        4 of 4 items passed, 1312 s
    PASS  lvs          7 of 7 items passed, 2826 s
    PASS  ir           2 of 2 items passed, 2899 s
    PASS  mutants      2 of 2 items passed, 3346 s
    PASS  drc          3 of 3 items passed, 3888 s
    PASS  clocks       16 of 16 items passed, 4136 s
    PASS  sdc          23 of 23 items passed, 4139 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=529.87 period_ns=0.70922 setup_slack_ns=0.000526 hold_slack_ns=0.002202
      cells_touched=1116
    SIGNOFF PASS tmc_top_141: 31 passed; not applicable: antenna, rebuilt, faults

Setup +0.5 ps at SS (a tile input into lane 0's skid register), hold +2.2 ps at FF, shift setup
+210.5 ps, skew 58.6 ps, registers on port paths within 29.8 ps of the mean, IR drop 1.78% on
the worst rail, 529.9 mW with the lanes' own runs, DRC and LVS clean, crossings 8 of 8, 24 of 24
gate-level runs, mutants 27 of 30 and 18 of 20, coverage 98.4% and 97.1%, 102,323 cells,
1,116 cells touched by the frozen check's count against the goal of 3,058. The levels check
found the lane's 1.41 GHz release run. The mutants check noted that its proofs of the
survivors had not finished within 45 minutes, so survivors were not tried for equivalence;
the counts above are from simulation alone.

Other runs behind the release
-----------------------------

* Record runs of the 1.41 GHz configurations (commit e4d66f0), each ``--only
  bench,size,placement,routing,power,slack,constrained,exceptions,frozen,goals --record``: the
  lane passed its 10 checks and wrote 16 figures (setup +11.4 ps, hold +7.7 ps, 112.97 mW,
  5 cells touched); the top, run with ``-j 4``, passed its 10 checks and wrote 18 (setup
  +0.5 ps, hold +2.2 ps, 1,116 cells touched by the frozen check's count, which counts a cell
  both resized and moved twice). The top's power then read 78.0 mW, because the lanes' power
  comes from their own whole run, which had not passed yet; ``--only power --record`` after the
  lane's release run gave 529.87 mW.
* Scan shift on the rounds' netlists (commit e4d66f0): ``make lane-scan
  LANE_CHECK_STAGE=eco_141_1`` and ``make top-scan TOP_CHECK_STAGE=eco_141_2`` both shifted every
  chain (lane 8 chains of 4,298 to 4,300 flops, top 6,432 to 6,433 and 192) and ended in BENCH
  PASS.
* The landing test (``.ci/run`` with an empty ``HOME``) of commit 87a7e4c in a fresh clone with
  an empty build folder, alone on the machine: every step passed or is the listed route columns
  miss, the top's mutants included (27 of 30 and 18 of 20, 871 s), exit status 0 in 2,506 s.
* The landing test (``.ci/run`` with an empty ``HOME``) of commit e4d66f0 in a fresh clone with an
  empty build folder: every step passed or is the listed route columns miss, through the top's
  coverage, in 2,425 s. Its last step, the top's mutants, was stopped after 307 s by a memory
  guard of the session, which stops the dry run whenever less than 5 GB are free while sign-off
  runs share the machine. The top's release runs ran the top's mutants on the same RTL and bench.

IR drop of both levels added
----------------------------

``make ir-split`` and ``make ir-split-141`` add the top's drop at the lanes' supply pins to the
lane's own drop, from the sign-off reports of each revision, and refuse a report made on
another layout. Run on the four release runs' reports (commit a7993ed, with the make variable
``OWN_SIGNOFF_DIR`` pointed at links to the release folders)::

    revision   rail   tmc_lane   tmc_top    sum      limit
    1.36 GHz   VDD    0.594%     1.739%     2.333%   3.0%   PASS
    1.36 GHz   VSS    0.579%     1.695%     2.274%   3.0%   PASS
    1.41 GHz   VDD    0.615%     1.782%     2.397%   3.0%   PASS
    1.41 GHz   VSS    0.601%     1.736%     2.337%   3.0%   PASS

Memory
------

The top's mutants check runs two proofs of 23 to 28 GB each at once, besides the run's own
process of up to 12 GB. Alone, with 47 GB of memory and 16 GB of swap, the first 1.41 GHz top
release run was stopped by the out-of-memory killer; the swap was then raised to 60 GB in files
under ``/var/cache``, and both top release runs that passed ran alone with it. A whole top
sign-off on this machine should run with nothing beside it, and ``make signoff`` runs its
configurations one after the other for that reason.
