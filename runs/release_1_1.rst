Release 1.1 sign-off run
========================

``signoff run signoff/tmc_top_141_boundary.toml --release`` ran once more on the boundary
revision, in the checkout ``/work/main`` (commit be32d4c) with the build
``/var/cache/floatstone-tmc/build``, alone on the machine with 47 GB of memory and 60 GB of swap.
Its layouts are the two rounds of ``runs/eco_boundary.rst`` and ``runs/eco_spares_top.rst`` on
the 1.41 GHz top, built by make from commit 17f4485 on; every one of the 60 input files that the
recorded run of commit 17f4485 hashed had the same sha256 before this run. The lane is the
1.41 GHz lane of release 1.0: its GDS (sha256 c6aaa86a...) is the one that the lane's 1.41 GHz
release run judged, which the levels check found.

tmc_top_141_boundary, 1.41 GHz with ``TOP_CFG``
-----------------------------------------------

Commit be32d4c, 13:52 to 14:59 UTC on 26 December, 4,023 s (the checks' own clock ends at
4,002 s)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 365 s
    PASS  coverage     3 of 3 items passed, 374 s
    PASS  slack        36 of 36 items passed, 535 s
    PASS  gatesim      24 of 24 items passed, 850 s
    PASS  power        4 of 4 items passed, 1475 s
    PASS  ir           2 of 2 items passed, 2658 s
    PASS  lvs          7 of 7 items passed, 2815 s
    PASS  mutants      2 of 2 items passed, 3314 s
    PASS  routing      6 of 6 items passed, 3501 s
    PASS  drc          3 of 3 items passed, 3922 s
    PASS  sdc          23 of 23 items passed, 4002 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=46896 power_mw=529.99 period_ns=0.70922 setup_slack_ns=0.006185
      hold_slack_ns=0.001763 cells_touched=1059
    SIGNOFF PASS tmc_top_141_boundary: 31 passed; not applicable: antenna, rebuilt, faults

The lines above are an excerpt; the other checks (size, structure, placement, bench, equiv,
crossings, design, parasitics, electrical, corners, rtl, grid, macros, exceptions, clocks,
constrained) passed as well. Setup +6.2 ps at SS (``mrg_tready`` into
``u_merge.u_out.out_data[512]``), hold +1.8 ps at FF (``core_rst_n`` into the reset
synchroniser's ``u_rst.core_rst_q``), shift setup +210.1 ps, registers on port paths within
29.9 ps of the mean (at most 35.5 ps), clock slew 36.5 ps, IR drop 1.78% on ``VDD`` at
``u_lane2`` and 1.74% on ``VSS`` at ``u_lane3``, 530.0 mW with the lanes' own runs, DRC and LVS
clean, 24 of 24 gate-level runs, mutants 27 of 30 and 18 of 20, coverage 98.4% of lines and
97.1% of branches on the patched RTL, goals 680 cells added (at most 680), 379 resized (at most
379), none moved or removed, 1,059 touched. The record check found every main figure equal to
the recorded run's row in ``runs/signoff.csv``. The mutants check noted, as in release 1.0, that
its proofs of the survivors had not finished within 45 minutes, so the counts come from
simulation alone; the five survivors are those of release 1.0, in released code
(``runs/top_mutants.rst``).

Attempts before it
------------------

Three ``--release`` runs of the configuration gave no pass (``runs/eco_boundary.rst``): at
commit bbf6b4c stopped on a tile input 0.2 ps short of setup, at commit 6a1c586 stopped on the
fill's supply pins on no net, and at commit 47f840d SIGNOFF FAIL on levels (the lane's GDS had
been written again with new time stamps) and record (no recorded figures yet). Each cause was
fixed before this run: the functional round swaps the input buffers of the short inputs, the
fill's supply pins are connected, the GDS merges have content stamps and the judged lane GDS is
back in the build, and the recorded run of commit 17f4485 wrote the figures.

Landing test
------------

``.ci/run`` of commit 43c9942 ran in a fresh clone (``/work/dryrun2``) with an empty build
folder, ``HOME`` set to an empty folder and no environment but ``PATH``, alone on the machine,
from 15:27 to 16:31 UTC on 26 December: 3,847 s, exit status 0, last lines::

    ci: tmc_top_141_boundary mutants passed in 872 s
    ci: open items in signoff/pending: 2
    ci: every step passed or is a listed open item

The two open items are the route columns west of lane 1 of release 1.0 (``top_columns``) and of
the boundary revision (``top_columns_boundary``). The build folder grew to 12.3 GB. The mutants
steps took 297 s (lane), 858 s (top) and 872 s (boundary revision); each of the three
configurations caught 26 and 20, 27 and 18, and 27 and 18 mutants, as in the release runs.

Two attempts before it in this clone gave no verdict on the project: a start without
``FLOW_HOME`` in the environment stopped at the lane's synthesis stamp, which led to the
default of commit 43c9942, and a start before the stamp fix of commit 9146a31 was stopped by
hand to test that commit instead. The landing test of the commits before be32d4c, run by the
landing system, failed after 1,361 s when the machine's disk was full (``No space left on
device`` in the lane's coverage step); 30 GB of scratch runs were removed from the build
folder since, and 33 GB were free before this run.
