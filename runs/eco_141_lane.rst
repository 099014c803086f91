Lane clock raise to 1.41 GHz, round 1
=====================================

The lane's 1.41 GHz revision is made by ECO rounds on the signed-off base layout (specification,
section Clock raise by ECO). This record covers round 1, which is the only round so far. The
build is ``/var/cache/floatstone-tmc/h_eco``, where ``make lane-final lane-abstract`` rebuilt
the base of commit 4beae29 from the clock tree on. Its ``6_final`` database, DEF, netlist and
SPEF have the same md5 as those of the clean ``make signoff`` of that commit, so the base is
the signed-off one. The round, its checks and both sign-off runs used the scripts of commit
c3dbb4e on branch eco141. The round run again with the scripts of commit d6da407 wrote the same
database, DEF, netlist and SPEF.

The sign-off runs were ``signoff run signoff/tmc_lane_141.toml --only slack,electrical,frozen``,
once on the base (``-D round=6_final``, where frozen cannot run because the start is the layout
itself) and once on round 1. No whole 1.41 GHz sign-off was run.

Before the round
----------------

The router's reading at 709.22 ps (the script of ``make lane-timing-141``, here on the
generated 1.41 GHz constraints) had setup met and 40 hold misses at FF, all on the register
chain's outputs::

    timing: setup  slow          3.0          0                  0
    timing: hold   fast         -1.2        -23                 40
    timing: cells on failing paths                                  120 (0.10%)

Each of the 40 paths runs from ``u_ctl.out_q[n]`` through an inverter and the port buffer to
``reg_out_data[n]``. Sign-off on the same base passed slack and electrical, and read those ends
at +22.3 ps::

    PASS  electrical   13 of 13 items passed, 237 s
    PASS  slack        36 of 36 items passed, 239 s
    figures: period_ns=0.70922 setup_slack_ns=0.008512 hold_slack_ns=0.004472

Cause
-----

The router times the output budgets against another clock arrival than sign-off does. For the
hold check of ``reg_out_data[20]`` at FF, the router takes the budget from a register whose
clock arrives at 191.9 ps, and OpenROAD, on the same DEF, SPEF and constraints, from one at
163.8 ps, where it reads +24.2 ps against sign-off's +22.3 ps. Across every end under 30 ps in
the router, sign-off minus router was:

.. list-table::
   :header-rows: 1

   * - paths
     - setup at SS (ps)
     - hold at FF (ps)
   * - register to register
     - +3.0 to +5.9 (16 ends)
     - -3.2 to +7.9 (32,494 ends)
   * - from an input port
     - -4.1 to +1.6 (34 ends)
     - -2.2 to +2.3 (38 ends)
   * - to an output port
     - +46.8 to +47.7 (45 ends)
     - +22.4 to +28.1 (57 ends)

So the 120 cells lie on misses that sign-off does not see, and nothing in the base needs a
repair at 709.22 ps. The narrowest ends at sign-off were the ALF gradient sum
``u_classify.u_alf.l1_main[3][3][2]`` to ``g_main[3][12]`` (setup +8.5 ps at SS, a chain of
four full adders and seven majority gates) and the scan shift from ``u_ctl.out_q[32]`` to
``out_q[33]`` (hold +4.5 ps at FF).

Fix
---

Round 1 leaves the paths to output ports out of its repair (a false path in the round's own
session, not in the constraints) and repairs the rest with margins that cover the router's
largest optimism in the table: 5 ps of setup over 4.1 ps, and 4 ps of hold over 3.2 ps. It
made five changes:

* ``_138882_``, the first full adder of the ALF gradient path, from ``FAx1_ASAP7_75t_L`` to
  ``FAx1_ASAP7_75t_SL``.
* Four ``BUFx2_ASAP7_75t_R`` hold buffers, in front of ``u_ctl.out_q[33]/SI``,
  ``u_classify.u_window.d1_r[7][13]/SI``, ``u_ingress.dec_hdr_q[0][50]/SI`` and
  ``u_classify.u_stats.chroma_low[54][7]/D``. No end missed the 4 ps margin; these were
  padded by the router's hold repair, which pads ends that it finds narrow for coupling.

The round rerouted 10 nets, and the router left no violation. The repaired setup path read
5.7 ps in the router both after repair and after routing and extraction.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base at 709.22 ps
     - round 1
   * - sign-off setup, func SS
     - +8.5 ps
     - +11.4 ps
   * - sign-off hold, func FF
     - +4.5 ps
     - +7.7 ps
   * - sign-off hold, func TT and SS
     - +9.1 ps, +16.7 ps
     - +12.7 ps, +19.6 ps
   * - sign-off output ports, setup SS and hold FF
     - +53.9 ps, +22.3 ps
     - +53.8 ps, +22.0 ps
   * - sign-off slack, electrical, frozen
     - pass, pass, not run
     - pass, pass, pass
   * - router setup at slow, hold at fast
     - +3.0 ps, -1.2 ps (40 output ends)
     - +5.7 ps, -1.2 ps (40 output ends)
   * - cells touched (own check), of 3,755 allowed
     - 0
     - 5 (4 added, 1 resized)
   * - farthest move
     - 0
     - 0 um
   * - clock tree against the base
     - 0
     - no difference in 5,256 clock nets and 5,255 drivers
   * - SLVT share, skew at SS and FF
     - 12.4%, 38.3 ps, 26.1 ps
     - 12.43%, 38.3 ps, 26.1 ps
   * - equivalence with the RTL
     - proved (clean ``make signoff``)
     - proved

Sign-off on round 1::

    PASS  frozen       6 of 6 items passed, 172 s
    PASS  electrical   13 of 13 items passed, 265 s
    PASS  slack        36 of 36 items passed, 268 s
    figures: period_ns=0.70922 setup_slack_ns=0.011382 hold_slack_ns=0.007729

Its frozen figures are ``cells_added=4 cells_removed=0 cells_resized=1 cells_moved=0
nets_rerouted=10``. The worst setup end is still ``g_main[3][12]``, now from
``l1_main[2][3][1]``, and the worst hold end is ``u_ctl.ctus[31]/SI`` at FF.

You can repeat the round and its checks with::

    make lane-eco-141 lane-equiv-eco own-checks-eco lane-timing-141-eco

Not checked
-----------

* No whole sign-off of the 1.41 GHz configuration was run, so DRC, LVS, antennas, IR drop,
  power, clocks, the SDC check, the bench and gate-level runs and the goals are open for this
  revision. The goal on cells touched therefore rests on the own check above.
* Five runs of more timing and layout checks on round 1 did not finish while other sign-off
  runs shared the machine. The first lost its routing check to memory (openroad exit -9) and
  was stopped, with placement passed and antenna not applicable to the kit. The third passed
  parasitics (3 of 3) and corners (11 of 11). The others were stopped or ended without a verdict
  before any result, so sdc, constrained, exceptions, clocks and routing are unchecked.
* The router still reads the 40 output ends at -1.2 ps at FF, and ``make lane-timing-141-eco``
  still counts their 120 cells. Sign-off reads them at +22.0 ps.
* The figures of the table of causes come from the base alone, and were not taken again on
  round 1.
