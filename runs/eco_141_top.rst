Top clock raise to 1.41 GHz, rounds 1 and 2
===========================================

The top's 1.41 GHz revision is made by ECO rounds on its signed-off base layout, with the four
lanes placed as the views of their own last round (specification, section Clock raise by ECO).
This record covers round 1 and, in its last section, round 2. The build is ``/var/cache/floatstone-tmc/h_top``.
Its base top is the ``6_final`` of the clean ``make signoff`` of commit 681b16d: after make
reran the final stage once for the view writing of commit 1c51456, its DEF, netlist and SPEF
kept the md5 of that clean build. The lanes are ``views_141``, written from the lane's round 1.
The round's scripts are those of commit ba7aae7 on branch eco141top.

The sign-off runs were ``signoff run signoff/tmc_top_141.toml --only ...``, once on the base
(``-D round=6_final``, slack only, because frozen compares the layout with itself there) and
once on each version of round 1 that was signed off. No whole 1.41 GHz sign-off was run.

Before the round
----------------

Sign-off on the base at 0.70922 ns failed setup at the slow corner alone. Hold and the shift
mode passed::

    FAIL  slack        35 of 36 items passed, 280 s
            fail setup/func/SS: -0.007748 ns (at least 0), tile1_dec_tdata[23] to
            g_lane[1].u_dec_skid.capture_data[23]$_DFF_P_/D; 209 of 41285 endpoints miss,
            by 0.6775 ns in all
    figures: period_ns=0.70922 setup_slack_ns=-0.007748 hold_slack_ns=0.01032

Of the 209 failing ends, 201 run from a tile input (``tile*_dec_tdata``, ``tile*_smp_tdata``
and two valid and last bits) to the lane skid's capture register, 168 of them for lanes 0 and
1. The others are five ``scan_in`` ports into lane pins, ``mrg_tready`` into the merge's output
queue (two ends) and ``core_rst_n`` into ``u_rst.core_rst_q``. No register-to-register
path failed, and the narrowest read +8.7 ps, from ``u_lane0/edger_data[7]`` into the boundary
engine.

Cause
-----

The tile input paths are chains of hold buffers. ``tile1_dec_tdata[23]`` passes 13 buffers
(five ``BUFx2`` RVT at about 29 ps, six ``BUFx2`` SLVT at 17 ps, a ``BUFx4`` RVT at 39 ps and the
input buffer) for 308 ps at the slow corner, while its end keeps +66.7 ps of hold slack at the
fast corner. The
base's hold repair padded these paths for the input's hold budget, and at 0.73529 ns they kept
a few ps of setup, which the 26 ps shorter period took away.

The router does not read these ends as sign-off does. On the same DEF, SPEF and constraints it
placed the input budgets on ``u_srq.word[1][38]``, whose clock arrives at 704.3 ps at the slow
corner, while sign-off placed them on ``g_boundary[0].u_bse.compare_index[0]`` at 720.9 ps.
Sign-off picks its reference register in a session for each corner, and the router in one
session for both corners. Picking the reference at each corner in the router's session moved
it only to 704.8 ps, so that is not the whole cause, and the round corrects for the measured
difference instead. Across every end with less than 40 ps in the router, sign-off minus router
on the base was:

.. list-table::
   :header-rows: 1

   * - paths
     - setup at SS (ps)
     - hold at FF (ps)
   * - from an input port
     - -12.9 to +6.0 (1,706 ends)
     - -7.8 to +9.6 (1,380 ends)
   * - register to register, under 15 ps at sign-off
     - -3.2 to +9.7 (7 ends)
     - -0.8 to 0.0 (222 ends)
   * - to an output port
     - +43.4 to +89.9 (50 ends)
     - +17.4 to +52.8 (19 ends)

Fix
---

Round 1 repairs in the router with margins of 5 ps for setup and 4 ps for hold, as the lane's
round does, leaves the output ends to sign-off (a false path in the round's session alone), and
reads the input budgets 8 ps later for setup and 4 ps earlier for hold than the constraints, so
that margin and offset together cover the router's optimism at the input ends in the table.
Setup repair alone stopped with about 470 input ends under its margin, because it did not swap
the RVT hold buffers. The round then swaps those buffers to SLVT one at a time along each such
path, from the input, and takes a swap back where the end's hold slack would fall under its
margin. Hold repair follows, and pads the ends that the router finds narrow for coupling.

Four versions of the round were run before this one, all from the base:

.. list-table::
   :header-rows: 1

   * - version
     - change
     - cells touched
     - result
   * - 1
     - lane's settings: margins 5 and 4 ps, outputs false
     - 308
     - router setup +0.7 ps, not signed off, because the router reads the input ends up to
       12.9 ps high
   * - 2
     - each corner's own reference register, outputs timed
     - 831
     - reference only 0.5 ps later, and 632 hold buffers with the output ends timed, so dropped
   * - 3
     - input budgets 8 ps and 4 ps tighter, outputs false
     - 723
     - sign-off setup -4.0 ps at SS, 74 ends (tile inputs 73, ``mrg_tready`` 1), hold +7.1 ps
   * - 4
     - version 3 with repair's area price at 20
     - 727
     - same repair as version 3, not signed off
   * - 5
     - version 3 with the SLVT swap of input hold buffers, ahead of hold repair
     - 906
     - sign-off setup -3.6 ps at SS, 10 ends (eight into lane 0), hold +2.2 ps. The path from
       ``tile0_dec_tdata[167]`` still held four RVT buffers after hold repair
   * - 6
     - the swap after hold repair
     - 974
     - this record

Version 6 swapped 276 buffers on 529 input paths under the margin. The 345 added cells are hold
buffers that the router's hold repair put in front of 839 ends that it found narrow for
coupling, although only ``u_rst.core_rst_q`` was under the 4 ps margin in its reading. The
round rerouted 1,559 nets, and the router left no violation.

Results
-------

Sign-off on round 1 (version 6)::

    PASS  frozen       6 of 6 items passed, 210 s
    PASS  electrical   13 of 13 items passed, 573 s
    FAIL  slack        35 of 36 items passed, 575 s
            fail setup/func/SS: -0.000731 ns (at least 0), mrg_tready to
            u_merge.u_out.out_data[512]$_DFFE_PP_/D; 1 of 41285 endpoints miss, by 0.000731 ns
    figures: period_ns=0.70922 setup_slack_ns=-0.000731 hold_slack_ns=0.002985

.. list-table::
   :header-rows: 1

   * - figure
     - base at 709.22 ps
     - round 1
   * - sign-off setup, func SS
     - -7.7 ps, 209 ends, -677.5 ps in all
     - -0.7 ps, 1 end
   * - sign-off hold, func FF
     - +10.3 ps
     - +3.0 ps (``core_rst_n`` to ``u_rst.core_rst_q``)
   * - sign-off hold, func TT and SS
     - not taken
     - +21.5 ps, +35.4 ps
   * - sign-off output ports, setup SS and hold FF
     - not taken
     - +79.3 ps, +56.0 ps
   * - sign-off slack, electrical, frozen
     - fail, not run, not run
     - fail, pass, pass
   * - cells touched (own check), of 3,058 allowed
     - 0
     - 974 (345 added, 622 resized, 21 moved)
   * - farthest move
     - 0
     - 2.43 um (``hold30593``)
   * - clock tree against the base
     - 0
     - no difference in 1,360 clock nets and 1,358 drivers
   * - SLVT share
     - 22.7%
     - 22.89%
   * - flat timing with four lane rounds, func
     - not run
     - setup -0.6 ps at SS (the same end), hold +7.8 ps at FF, skew 93.2 ps at SS and
       48.5 ps at FF
   * - flat timing with four lane rounds, shift
     - not run
     - pass: setup +199.7 ps, hold +7.8 ps, skew as in func
   * - equivalence with the RTL
     - proved (clean ``make signoff``)
     - proved

The frozen figures are ``cells_added=345 cells_removed=0 cells_resized=622 cells_moved=21
nets_rerouted=1559``. The last failing end is the merge's ready input into its output queue.
``mrg_tready`` reaches ``u_merge.u_out.out_data[512]`` through five buffers of its fan-out tree,
a NOR gate and two AO32 gates, every one already SLVT, and the queue register's clock arrives at
620.7 ps (early) against 720.6 ps (late) at the budget's reference register. Setup repair left
it under its margin. Two ends of the same tree read +0.5 ps and
+0.7 ps, and the narrowest tile input end reads +0.8 ps.

You can repeat the round and its checks with::

    make top-eco-141 top-equiv-eco own-checks-top-eco

Not checked
-----------

* Round 1 misses setup by 0.7 ps on one end, so the top's 1.41 GHz revision is not signed
  off. Two named changes were tried in the round and taken out again. Upsizing ``rebuffer26``,
  the tree's buffer with 12 loads, was refused because the base marks that buffer dont_touch.
  ``AO32x2`` in place of ``_077092_`` was 4 ps slower than ``AO32x1`` at its load of 1.1 fF in
  the router, so it was not signed off. A second round was not tried.
* No whole sign-off of the 1.41 GHz configuration was run, so DRC, LVS, IR drop, power,
  clocks, the SDC check, the bench and gate-level runs and the goals are open for this
  revision. The goal on cells touched rests on the own check above.
* Sign-off minus router figures come from the base alone. The tightened input budgets are
  read in the round's session and its reports, so the router's final figures (setup -8.6 ps at
  slow, on the ``mrg_tready`` ends) are not sign-off figures.
* The reason for the different reference registers of the router and sign-off was not found.
  The round corrects for the measured difference, which must be measured again if the layout
  or the lanes' views change.
* The base layout holds 2,987 cells marked dont_touch: the buffers on port nets that the base
  flow keeps from removal (``keep_port_buffers``), 2,098 on inputs and 849 on outputs, and 40
  ``rebuffer`` cells that repair had put in their place, ``rebuffer26`` among them. Round 1
  keeps those marks; round 2 clears them (below).
* The round was run again on commit 738adaa, after the rounds of both levels were merged
  (build ``/var/cache/floatstone-tmc/h_top``), with the same figures: 974 cells touched,
  farthest move 2.43 um, clock tree unchanged, equivalence proved, flat func setup -0.6 ps.

Round 2
-------

Round 2 (``flow/tmc_top/eco_141_2.tcl``) starts from round 1's database and counts its changes
against the signed-off base, whose cells it reads from the base's DEF; at its start it reads
round 1's changes back as 974 cells touched and a farthest move of 2.43 um, as round 1 wrote
them. It takes the base flow's keep marks off every cell (23,843 marks with round 1's freeze),
freezes the clock nets, their drivers and the registers again, and repairs with round 1's
margins, input budgets and options. Buffer removal stays off, so the port buffers stay and may
only change size or Vt. The build is ``/var/cache/floatstone-tmc/h_top``, on the commit that
adds the round.

Path read before the round, ``mrg_tready`` to ``u_merge.u_out.out_data[512]`` at SS (sign-off of
round 1)::

    1.0398  input external delay (319.1 ps after the reference register's clock)
    1.0685  mrg_tready (in)
    1.0904  hold46482/Y      BUFx6f_ASAP7_75t_SL
    1.1077  rebuffer15770/Y  BUFx12f_ASAP7_75t_SL
    1.1517  rebuffer26/Y     BUFx6f_ASAP7_75t_SL   fan-out 12, 22.5 fF, 44.0 ps
    1.1855  rebuffer10418/Y  BUFx12f_ASAP7_75t_SL
    1.2060  rebuffer17450/Y  BUFx12f_ASAP7_75t_SL
    1.2213  remap17664/Y     NOR2x2_ASAP7_75t_SL
    1.2565  _077092_/Y       AO32x1_ASAP7_75t_SL
    1.2652  _077093_/Y       INVx1_ASAP7_75t_SL
    1.2865  _077096_/Y       AO32x1_ASAP7_75t_SL
    1.2858  data required time; slack -0.7 ps

``rebuffer26`` was the slow stage, and its keep mark had barred its resizing. Round 2 made it a
``BUFx12f``; the other cells on the path are unchanged. In the router, 41 input paths were
under the setup margin after repair, 19 buffers were swapped to SLVT, and setup read -1.8 ps
with the tightened input budgets (-6.8 ps in round 1).

.. list-table::
   :header-rows: 1

   * - figure
     - round 1
     - round 2
   * - sign-off setup, func SS
     - -0.7 ps (``mrg_tready`` end)
     - +0.5 ps (``tile0_dec_tdata[24]`` to lane 0's skid); the ``mrg_tready`` end +5.8 ps
   * - sign-off hold, func FF
     - +3.0 ps
     - +2.2 ps
   * - sign-off slack, electrical, frozen
     - fail, pass, pass
     - pass, pass, pass
   * - cells touched (own check), of 3,058 allowed
     - 974
     - 1,100 (379 added, 709 resized, 28 moved, none removed)
   * - farthest move
     - 2.43 um
     - 2.92 um
   * - clock tree against the base
     - no difference
     - no difference in 1,360 clock nets and 1,358 drivers
   * - SLVT share
     - 22.89%
     - 22.84%
   * - flat timing with four lane rounds, func
     - setup -0.6 ps at SS
     - setup +5.7 ps at SS, hold +7.8 ps at FF, skew 93.2 ps at SS and 48.5 ps at FF
   * - flat timing, shift
     - pass
     - pass: setup +199.7 ps, hold +7.8 ps
   * - equivalence with the RTL
     - proved
     - both rounds proved

The round-2 sign-off run was ``signoff run signoff/tmc_top_141.toml --only
slack,electrical,frozen``::

    PASS  frozen       6 of 6 items passed, 195 s
    PASS  electrical   13 of 13 items passed, 299 s
    PASS  slack        36 of 36 items passed, 302 s
    figures: period_ns=0.70922 setup_slack_ns=0.000526 hold_slack_ns=0.002202

The setup margin is thin: the narrowest tile input end reads +0.5 ps, and four more read
+1.6 to +1.9 ps. The own checks were ``make own-checks-top-eco top-equiv-eco``, all passing.
The whole sign-off of the 1.41 GHz configurations is in the README's target table.
