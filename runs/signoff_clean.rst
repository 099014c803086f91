Clean make signoff of commit 4beae29
====================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 4beae29 with an empty
build folder. It built both levels to GDS, ran the lane's whole sign-off, then the top's, then
the own checks. The lane and the top came out with the same routed netlists as the trial builds
that the closure records describe (lane run D, top of commit 644efbc). The whole target took
3,657 s.

The top's whole sign-off in that run was killed by the machine's memory about five minutes in,
while its equivalence, RTL, gate-level and mutant groups ran together, with nothing else
beside it. It was run again alone on the same build (``signoff run signoff/tmc_top.toml
--record``, 4,633 s), with a 16 GB swap file added for its peak. The own checks of the first
run that read the top's report (IR split) could not run; ``slvt`` failed because it also read
the ECO revision's databases, which no target builds yet (mended in commit 62368d1).

Lane
----

::

    PASS  slack        36 of 36 items passed, 316 s
    PASS  gatesim      24 of 24 items passed, 1032 s
    PASS  drc          3 of 3 items passed, 1067 s
    PASS  rtl          6 of 6 items passed, 1092 s
    PASS  mutants      2 of 2 items passed, 1143 s
    PASS  ir           2 of 2 items passed, 1321 s
    PASS  clocks       10 of 10 items passed, 1944 s
    figures: synth_cells=94387 die_area_um2=44065 cell_area_um2=22682 power_mw=110.29
      setup_slack_ns=0.024559 hold_slack_ns=0.004472
    SIGNOFF PASS tmc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record

Setup +24.6 ps (``scan_in[7]`` to a scan input), hold +4.5 ps at FF on the register chain's
output shift register, clock skew 41.3 ps, registers on port paths within 21.6 ps of the mean
at SS (26.3 ps in the shift mode), IR drop 0.59%, mutants 26 of 30 and 20 of 20, coverage 99.8%
of lines and 99.0% of branches.

Top
---

::

    PASS  crossings    8 of 8 items passed, 262 s
    FAIL  slack        34 of 36 items passed, 577 s
            fail hold/func/FF: -0.002351 ns (at least 0), core_rst_n to
              u_rst.core_rst_q$_DFF_P_/D; 1 of 41284 endpoints miss
            fail hold/shift/FF: -0.002351 ns (at least 0), core_rst_n to
              u_rst.core_rst_q$_DFF_P_/D; 1 of 60826 endpoints miss
    PASS  gatesim      24 of 24 items passed, 598 s
    PASS  mutants      2 of 2 items passed, 1360 s
    PASS  lvs          7 of 7 items passed, 1580 s
    PASS  ir           2 of 2 items passed, 1766 s
    PASS  drc          3 of 3 items passed, 3357 s
    PASS  clocks       16 of 16 items passed, 4614 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL tmc_top (not signed off): 28 passed; failed: slack

.. list-table::
   :header-rows: 1

   * - figure
     - whole run of commit 4189f9a
     - this run
   * - setup at SS
     - +12.5 ps
     - +5.8 ps (``tile1_dec_tdata[23]`` to its skid register)
   * - hold at FF
     - +10.5 ps
     - -2.4 ps, one endpoint
   * - lane model's minimum period (design review F1)
     - -2.9 ps
     - +28.3 ps
   * - gate-level runs from every start (F2)
     - fail at time 0
     - 24 of 24
   * - static IR drop, VDD / VSS (F3)
     - 5.50% / 5.09%
     - 1.74% / 1.70%
   * - crossings
     - fail (entries missing)
     - 8 of 8
   * - mutants, all / control
     - 25 of 30 / 16 of 20
     - 27 of 30 / 18 of 20
   * - registers on port paths from the mean
     - 20.5 ps
     - 29.8 ps
   * - clock skew
     - 44.8 ps
     - 58.4 ps
   * - power
     - 507 mW
     - 517 mW
   * - DRC, LVS
     - clean
     - clean, with the new M7, M8 and M9 straps

The hold miss is on the path from ``core_rst_n`` through four buffers to the first register of
the reset pipeline, at the centre of the south edge. That register's clock arrives at 478 ps at
FF, 75 ps after the register chosen as the port budgets' reference (403 ps), on a deep branch of
the tree. The flow's own final report read +3.3 ps on the same endpoint. The same port-register
step that the lane uses moved no top register (commit 44ab3b4), so a delay cell on this input,
placed by a scripted ECO on the routed top, is the next fix.

Own checks
----------

Passed in the first run: floorplan and scan targets, equivalence of the synthesized and routed
netlists of both levels, scan shift through every chain of both levels, four-state reset at
both levels, lane utilisation (61.8%), lane skew (38.3 ps at SS, 26.1 ps at FF), top skew, SLVT
of the base levels (lane 12.4%, top 22.9%). Flat timing failed func setup by 15.0 ps on
``mrg_tready`` to the merge's output register, with hold +0.3 ps in both modes, shift setup
+199.7 ps and skew across the hierarchy 93.2 ps at SS and 48.5 ps at FF. The flat run takes
the port budgets' reference from the registers of the whole hierarchy, whose mean arrives later
than the top's own, so its input paths start later than in the top's sign-off; the script
does not yet follow the top's reference. The IR split, run after the top's second run
(``make ir-split`` on the same build), passed: 2.33% on VDD and 2.27% on VSS against 3%.
