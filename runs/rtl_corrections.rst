RTL corrections and the new layouts
===================================

Simulation of the top against the interface document found four faults in the RTL of every
revision, and the merge checker was found to leave out the records whose latency the interface
defines at a tile switch. The RTL was corrected once, and every revision was laid out again
from it by the same flow and rounds: the lane and the top at 1.36 GHz, the 1.41 GHz rounds of
both levels, and the boundary revision's two rounds on the 1.41 GHz top. This record covers the
faults, their tests and the runs of that layout. The build is ``/var/cache/floatstone-tmc/build``.

Faults and tests
----------------

Each test fails on the RTL of release 1.1 and passes on the corrected RTL. The bench checks
allow twelve runs a level, and every run was taken, so a run may now hold a list of tests with
a seed each (for example ``+test=latency,tile_switch +seed=2,13``).

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - correction
     - test, and its first failing line on the release 1.1 RTL
   * - Statistics counted twice when ``LANE_CFG`` bit 0 falls in a gap of the sample stream
     - ``lane_sao_eo`` and ``lane_sao_bo`` held the last step's sums on their gated clock, and
       the accumulators of ``lane_stats``, on clocks that gating no longer stopped, added them
       again
     - the two units keep their clock on for the cycle after each step, so their outputs load
       the zero sums and clear first flags of an empty step; no other gated unit of the lane or
       the top holds a value that another clock reads unqualified
     - lane ``gating`` (seed 13): ``ERROR cycle 1669: packet (ctu_x 2, ctu_y 0, pic 90)
       expected/got: | EO comp 0 class 0 cat 3 sum 692/697 count 334/335``
   * - A picture start 128 ahead taken as a jump over 127 pictures
     - ``head_future`` and ``smp_future_q`` in ``lane_seq`` and ``beat_future`` in ``lane_px``
       counted 1 to 127 ahead of the expected number, 2 to 128 past the last picture
     - 127 ahead of the expected number is no jump at a picture start, in all three
     - lane ``start_ahead`` (seed 14), cases 128 ahead in both streams and in the sample stream
       alone: a record with cause 1 where cause bit 0 (or bit 3) was expected, then
       ``not drained by cycle 8065``
   * - Merge hang with the two tiles of a boundary at rows of different parity
     - ``top_bse`` wrote a row's result into the slot of the P column's ``ctu_y[0]``, while the
       merge read the slot of the Q column's record
     - the engine keys its slot by the Q column's ``ctu_y[0]``; the merge model keys it by the
       east column
     - top ``row_parity`` (seed 15): ``tile 2 a row ahead: no progress for 6000 cycles,
       19 records and 0 packets outstanding``
   * - Ports still transfer in the third cycle of a core reset
     - the skid's ``in_ready`` and the output queues' ``out_valid`` were cleared by the copies of
       the landed reset, one edge too late
     - the landed reset itself (``port_rst_n``) clears them
     - top ``reset_ports`` (seed 14): ``ERROR bench: tile 0 tready is not low at edge n+3 of a
       core reset``
   * - Record latency of 13 cycles at a switch to tile 2 or 3, not timed by the checker
     - the merge handed the grant to the next lane only when word 7 of the previous lane's last
       record of the row had landed; the checker returned without timing a record that met a
       busy merge
     - the grant goes to lanes 2 and 3 at word 4 of that record; the checker times every record
       from the later of its completion and the cycle after the previous record's last beat
     - top ``tile_switch`` (seed 13): ``ERROR merge: record pic 0 ctu (4,0) tile 2 left 13
       cycles after cycle 2323 ... limit 12``

Lane layout
-----------

The first synthesis of the corrected lane took 24,146 um2 against 23,966 for release 1.1, and
the floorplan stopped: the cells with scan flops took 62.2% of the frozen core, over the 62%
starting utilisation. The RTL change is a few gates; the rest is synthesis mapping the whole
lane differently. Written as the other two compares write it (from the expected number rather
than from the last picture's), the decision stream's check gives 23,992 um2 and 19,337 um2 with
scan flops, 61.8% of the core, and the same function.

.. list-table::
   :header-rows: 1

   * - figure (flow reports)
     - release 1.1 RTL
     - corrected RTL
   * - cells at synthesis, with scan flops
     - 94,387, 19,311 um2, 61.8%
     - 94,587, 19,337 um2, 61.8%
   * - cells at ``6_final``, SLVT
     - 125,179, 12.4%
     - 119,562, 12.3%
   * - router setup and hold at ``6_final`` (repair aims at 1.41 GHz)
     - +10.7 ps, -0.4 ps
     - +6.0 ps, +6.6 ps
   * - 1.41 GHz round ``eco_141_1``
     - 5 added, 0 resized
     - 5 added, 1 resized, 6 of 119,562 cells touched, no move

Top layout
----------

The first layout of the corrected top missed sign-off at 1.36 GHz::

    FAIL  slack        35 of 36 items passed, 470 s
            fail setup/func/SS: -0.000945 ns (at least 0), tile3_smp_tdata[227] to
            g_lane[3].u_smp_skid.capture_data[227]$_DFF_P_/D; 5 of 41287 endpoints miss

and its first 1.41 GHz round stopped on the limit of cells touched::

    flow: eco_141_1_start ... setup WNS -20.9 ps TNS -20614 ps at slow, hold WNS 12.8 ps at fast
    flow: eco_141_1 146 added, 0 removed, 4243 resized, 32 moved
    flow: eco_141_1 leaves 4392 of 103618 base cells touched (4.24%), farthest move 3.89 um

Every failing end ran from a tile input through a chain of hold buffers into a skid register.
Sign-off takes the input budgets' reference register (``at_mean_arrival``) on extracted wires in
a session for each corner, and chose ``u_srq.bank_wdata[156]``, clocked at 674.6 ps at SS. The
router's session of the round, on the same layout and parasitics, chose a register clocked at
663.3 ps, so it read every tile input 11.3 ps better than sign-off. The rounds of release 1.0
correct for this by reading the input budgets 8 ps later, while the base stages repaired against
the budgets as written.

The top's placement, tree and route stages now repair against input budgets 13 ps later than
the constraints (``repair_input_setup`` in the top's settings), which covers the 11.3 ps of this
layout and the 12.9 ps measured on release 1.0's base. The final stage, the views and the rounds
read the constraints as written.

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - input budgets 13 ps later in repair
   * - cells at ``6_final``, SLVT
     - 103,618, 15.4%
     - 99,074, 19.1%
   * - sign-off slack at 1.36 GHz, setup SS / hold FF (``--only slack``)
     - -0.9 ps (5 ends) / not read
     - +19.5 ps / +9.3 ps
   * - 1.41 GHz rounds, cells touched of the base
     - 4,392 (4.24%) in round 1, stopped
     - 405 in round 1 (257 added, 148 resized), 471 (0.48%) after round 2, no move
   * - router setup after round 2 at 1.41 GHz, inputs read 8 ps later
     - not reached
     - -1.0 ps, one end
   * - boundary rounds
     - not reached
     - ``eco_boundary_1`` adds 125 cells and swaps 48 input buffers to SLVT; ``eco_spares_1``
       adds 62 islands, 558 cells

Whole sign-offs
---------------

Three configurations ran ``signoff run --record`` on the new layouts, one at a time, each beside
other work of the build (the landing test's steps, or a mutants check of the boundary revision):

.. list-table::
   :header-rows: 1

   * - configuration
     - commit
     - verdict
     - setup / hold
     - other figures
   * - ``tmc_lane``
     - d473063
     - SIGNOFF PASS, 28 checks, 3,601 s
     - +22.3 / +6.8 ps
     - IR 0.57%, 109.4 mW, mutants 26 and 20, coverage 99.8% and 99.0%, port registers 34.9 ps
   * - ``tmc_lane_141``
     - ef463a4
     - SIGNOFF PASS, 29 checks, 2,963 s
     - +11.3 / +6.8 ps
     - round of 5 added and 1 resized cells, IR 0.57%, 112.0 mW
   * - ``tmc_top``, the top of commit 1cfc9e4
     - b973898
     - SIGNOFF PASS, 29 checks, 6,925 s
     - +19.5 / +9.3 ps
     - IR 1.72%, 512.3 mW, mutants 27 and 18, coverage 98.9% and 97.5%, port registers
       35.9 ps, ``record_latency_cycles`` 11, 46,865 cells and 19,491 registers at synthesis

The top's mutants check left the same five survivors as on release 1.0 (17, 19, 28, 90 and 91,
analysed in ``runs/top_mutants.rst``); its proofs of the survivors did not finish within their
time-out, so the counts come from simulation. ``signoff run --only coverage`` and ``--only
mutants`` of ``tmc_top_141_boundary`` read 98.9% and 97.5%, and 27 and 18 with the same
survivors.

On commit 7619786, ``signoff run --only slack`` of ``tmc_top_141`` passed with setup +1.1 ps and
hold +12.6 ps at 0.70922 ns, and ``--only slack,frozen,goals`` of ``tmc_top_141_boundary`` read
the same slacks, passed frozen and the four cell goals (731 cells touched against
``eco_141_2``), and failed only the goals whose figures come from checks that it left out.

Port registers of the 1.41 GHz top
----------------------------------

``signoff run signoff/tmc_top_141.toml --record`` on the layout above (commit 1cfc9e4, 09:33 to
10:58 UTC on 27 December, 5,075 s, alone but for ``make views`` and its checks in its first 15
minutes) failed one check::

    FAIL  clocks       15 of 16 items passed, 5047 s
            fail port_skew/func/SS/core_clk: 0.035941 ns (at most 0.035461),
            g_lane[1].u_smp_skid.capture_data[190]$_DFF_P_/CLK at 0.638, mean 0.6021;
            16 of 2888 port registers over
    SIGNOFF FAIL tmc_top_141 (not signed off): 29 passed; failed: clocks

Its other figures: setup +1.1 ps, hold +12.6 ps, 524.8 mW, 471 cells touched. The bar is 5% of
the period, 36.8 ps at 1.36 GHz and 35.5 ps at 1.41 GHz, so the same tree passed at 1.36 GHz
(35.9 ps) and missed at 1.41 GHz, where the rounds may not touch the clock tree. The base layout
had to change.

Cause. All 87 registers more than 20 ps from the mean were tile input registers of lane 1's
sample skid and lane 2's decision skid, on the three leaf nets ``clknet_leaf_189`` to ``191``.
Their branch ran through ``wire18644``, a ``BUFx6f_ASAP7_75t_R`` that the wire repair after the
tree (``repair_clock_nets``) had put on a long clock net: a regular-Vt stage in a tree of
low-Vt buffers, and the only wire repair buffer on the top's clock nets. At the flow's estimate
after the tree the three leaves clocked their port registers 42.9 to 50.0 ps after the mean of
the top's registers.

Change (commit 98bba6b, ``flow/tmc_top/clock.tcl``). The top's clock stage gives each wire repair
buffer on a clock net the tree's largest buffer (``BUFx16f_ASAP7_75t_L``), then hangs the
driver of any leaf net whose port registers are more than 15 ps late (``port_leaf_late``) one
or two buffers higher, at the level nearest the mean that leaves them no more than 15 ps early,
and removes a buffer left without a load. A first form without the buffer swap took the three
leaves only to +22.0, +25.1 and +39.4 ps, and one that allowed any early level put a leaf at
-34.9 ps; both were stopped at the tree. With the swap the three leaves read +20.1, +22.3 and
+25.0 ps before the move and -2.3, +0.2 and +12.2 ps after it, and ``clkbuf_15_11__f`` was
removed. On the routed layout no leaf of port registers lies more than 12 ps late or 22 ps early
(the flow's extraction, func mode at SS).

.. list-table::
   :header-rows: 1

   * - figure
     - layout of commit 1cfc9e4
     - layout of commit 98bba6b
   * - cells at ``6_final``, SLVT share
     - 99,074, 19.1%
     - 97,277, 16.2%
   * - flow at ``6_final``, setup SS / hold FF
     - not kept
     - +15.3 / +12.9 ps
   * - sign-off slack of ``tmc_top`` at 1.36 GHz (``--only slack``)
     - +19.5 / +9.3 ps
     - +25.9 / +12.2 ps (the slack check's tables of a partial run that was stopped in its
       clocks check)
   * - 1.41 GHz rounds, cells touched
     - 471 (0.48%)
     - 174 in round 1 (156 added, 18 resized), 244 (0.25%) after round 2, none moved
   * - clock nets of the top
     - 1,082
     - 1,081
   * - boundary rounds
     - 125 added, 48 input buffers swapped to SLVT, 558 spare cells
     - 125 added, 61 input buffers swapped to SLVT, 558 spare cells
   * - route west of lane 1, fullest M4 / M6 column, strip overflow
     - 80.2% / 69.5%, 50 edges
     - 79.2% / 69.3%, 43 edges over by 44 tracks

The boundary revision's goal for resized cells and its route-usage reference follow the new
layout (commit 5dc06ea). The lane did not change.

Whole sign-off of the 1.41 GHz top on the new layout, ``signoff run signoff/tmc_top_141.toml
--record`` at commit 98bba6b, 11:33 to 13:07 UTC, 5,621 s, beside the landing test's steps less
coverage and mutants for its first 75 minutes::

    PASS  clocks       16 of 16 items passed, 5585 s
    PASS  mutants      2 of 2 items passed, 3828 s
    PASS  ir           2 of 2 items passed, 3774 s
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed, 3489 s
    figures: ... power_mw=524.55 period_ns=0.70922 setup_slack_ns=0.007987
      hold_slack_ns=0.012723 ... cells_touched=244
    SIGNOFF PASS tmc_top_141: 30 passed; not applicable: antenna, rebuilt, faults, record

The excerpt above is shortened; every check passed. Port registers lie within 19.1 ps of their
mean at SS (mean 596.9 ps), 16.1 ps at TT (462.7 ps) and 17.5 ps at FF (386.9 ps), under the
design review's 30 ps as well as the bar; IR drop 1.77% on ``VDD`` and 1.72% on ``VSS``;
coverage 98.9% of lines and 97.5% of branches; mutants 27 of 30 and 18 of 20, with the five
survivors named above.

Whole sign-off of the boundary revision on the new top, ``signoff run
signoff/tmc_top_141_boundary.toml --record`` at commit 1177e64 (the top of commit 98bba6b),
13:10 to 14:46 UTC, 5,746 s, alone but for a partial run of ``tmc_lane_141`` in its last
17 minutes::

    PASS  frozen       7 of 7 items passed
    PASS  clocks       16 of 16 items passed, 5721 s
    PASS  goals        10 of 10 items passed, 0 s
    figures: ... synth_cells=47349 ... power_mw=524.63 period_ns=0.70922
      setup_slack_ns=0.011135 hold_slack_ns=0.012723 ... cells_touched=744
    SIGNOFF PASS tmc_top_141_boundary: 30 passed; not applicable: antenna, rebuilt, faults, record

The excerpt is shortened; every check passed. Goals: 683 cells added (at most 683), 61 resized
(at most 61), none removed or moved, 744 touched against ``eco_141_2``; port registers within
19.1 ps of the mean; IR drop 1.77% and 1.72%; coverage 98.9% of lines and 97.5% of branches on
the patched RTL and bench; mutants 27 of 30 and 18 of 20, the same five survivors.

The 1.41 GHz lane's bench with its full list of runs, ``signoff run signoff/tmc_lane_141.toml
--only lock,design,bench,gatesim`` at commit 6737e08 (partial, not a sign-off): bench 15 of 15
items and gate-level runs 24 of 24 pass, with ``gating`` and ``start_ahead`` among them.

Whole sign-off of the 1.36 GHz top on the new layout, ``signoff run signoff/tmc_top.toml
--record`` at commit 350f504 (the top of commit 98bba6b), 16:47 to 17:56 UTC on 27 December,
4,117 s, alone on the machine::

    PASS  bench        16 of 16 items passed, 131 s
    PASS  slack        36 of 36 items passed, 1090 s
    PASS  power        4 of 4 items passed, 1658 s
    PASS  lvs          7 of 7 items passed, 2440 s
    PASS  ir           2 of 2 items passed, 2716 s
    PASS  constrained  19 of 19 items passed, 4101 s
    PASS  sdc          23 of 23 items passed, 4103 s
    figures: ... synth_cells=46865 ... power_mw=512.05 period_ns=0.73529
      setup_slack_ns=0.025898 hold_slack_ns=0.012229 ...
    SIGNOFF PASS tmc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The excerpt is shortened; every check passed. Setup +25.9 ps at SS, hold +12.2 ps at FF, shift
setup +323.1 ps; port registers within 19.2 ps of their mean at SS, 16.2 ps at TT and 17.5 ps
at FF (bar 36.8 ps); clock slew 39.2 ps; IR drop 1.73% on ``VDD`` at ``u_lane2`` and 1.68% on
``VSS`` at ``u_lane3``; 512.0 mW, 476.7 mW of it in the macros; DRC and LVS clean; gate-level
runs 24 of 24; coverage 98.9% of lines and 97.5% of branches; mutants 27 of 30 and 18 of 20,
the same five survivors.

Views and IR sums
-----------------

``make views`` collected the hand-off views of every revision from the present layouts (the lane
of commit d473063, the top of commit 98bba6b), each timing model in a session of its own corner.
``make views-check`` reads a view in a fresh OpenSTA session at both modes and three corners and
compares it with the sign-off run of the same layout; only a run of the same layout serves, so
the check ran where one exists:

.. list-table::
   :header-rows: 1

   * - view
     - sign-off run compared
     - sign-off's extraction, largest difference
     - the view's SPEF, largest difference in the functional mode
   * - 1.41 GHz lane
     - ``tmc_lane_141``, commit ef463a4
     - 1.3 ps (limit 5 ps)
     - 3.0 ps, setup at SS (limit 14.2 ps)
   * - 1.41 GHz top
     - ``tmc_top_141``, commit 98bba6b
     - 2.8 ps, setup at SS (limit 5 ps)
     - 8.2 ps more setup slack at TT, hold within 0.3 ps (limit 14.2 ps)
   * - 1.36 GHz lane
     - ``tmc_lane``, commit d473063
     - 1.1 ps
     - 1.7 ps
   * - 1.36 GHz top
     - ``tmc_top``, commit 350f504
     - 3.1 ps, setup at SS
     - 4.6 ps more setup slack at FF

All passed, and ``make views-check-bad`` failed its changed constraint and its empty folder, as
it must. The 1.36 GHz top's view was checked once its whole sign-off on the present layout had
run (commit 392834f). The boundary
revision's top view, against its record run: 2.2 ps from sign-off with its extraction and 4.4 ps
with the view's SPEF in the functional mode, within the limits.

The IR sums of both levels (``make ir-split-141``, from the sign-off runs of ``tmc_lane_141`` and
``tmc_top_141``): ``VDD`` 0.574% + 1.767% = 2.341%, ``VSS`` 0.563% + 1.722% = 2.285%, against 3%.
``make ir-split-boundary`` gives the same sums from the boundary revision's run. The 1.36 GHz
revision (``make ir-split``, from the runs of ``tmc_lane`` and ``tmc_top`` on the present
layouts, commit 392834f): ``VDD`` 0.566% + 1.725% = 2.291%, ``VSS`` 0.556% + 1.681% = 2.237%.

Checks of the landing test
--------------------------

The landing test's steps, less coverage and mutants (which the whole sign-offs run), ran on the
same build after the rounds. Every step passed or is a listed miss, but for two that were then
mended:

- The equivalence of the routed lane stopped before its proof: the netlist copy found 29 scan
  flops whose scan enable came through a ``CKINVDCx20`` that the router's repair had put on the
  enable's tree, a cell that the copy did not follow. It now follows ``CKINV`` cells as
  inverters, and the routed lane proves equivalent.
- The boundary rounds' route usage check passed, because it still compared with release 1.0's
  route (M4 83.9%, M6 73.6%, 70 edges). It now compares with the route of the new top that the
  rounds start from (80.2%, 69.5%, 50 edges), and reads 80.3% on M4 for both rounds, three more
  nets in that column after their incremental reroute, so ``top_columns_boundary`` stays open.

The new top-level steps (early sign-off of the top and of both 1.41 GHz configurations, the
top's floorplan and scan targets, its router violations) passed, and each new check failed on
its bad input.

Weaknesses
----------

- The lane's ``gating`` test catches the double count only where the write of ``LANE_CFG``
  lands about 3 to 4 cycles after a lone sample beat. It tries 2 to 6 cycles in three CTUs,
  but an RTL with another pipeline delay could move the window outside that range.
- ``start_ahead`` tries one-row pictures in one tile, and no start 128 ahead in the middle of a
  picture.
- The merge checker takes a record as complete 4 cycles after its last input beats. Where more
  than one statistics packet waits in a lane, completion comes later, which the top bench does
  not see; with short CTUs and the statistics link blocked this could read as a latency miss.
  Substitutes and positions that a picture start closes have no completion and are not timed.
- The top bench reaches a random power-up state only through the simulator's own option
  (``+verilator+rand+reset+2``, 20 seeds run by hand, all passing); sign-off's gate-level runs
  start from random states.
- A run of the bench that holds a list of tests ends at the first hang, and prints at most 30
  errors, so a later test's lines can be hidden.
- The lane's port registers lie within 34.9 ps of their mean arrival: inside sign-off's bar at
  both clocks (36.8 ps and 35.5 ps), 0.6 ps under it at 1.41 GHz, and over the 30 ps that the
  design review planned. The top's lie within 19.1 ps on the layout of commit 98bba6b.
- The whole sign-off of ``tmc_lane_141`` at commit ef463a4 ran its bench and gate-level runs
  without the ``gating`` and ``start_ahead`` tests: the committed 1.41 GHz design description
  had not been written again after the lane's design description gained them (commit a07edc4
  writes it again, and the landing test now compares every such copy with its generator's
  output, ``make generated-check``). Its release runs hold the full bench.

Release runs
------------

``signoff run --release`` of all five configurations passed on these layouts; the runs are in
``runs/release_1_2.rst``.
