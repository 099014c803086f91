Boundary filter control in the 1.41 GHz top
============================================

Release 1.1 adds ``TOP_CFG`` (0x0104) to the 1.41 GHz top by two rounds on the routed database
of ``eco_141_2``: the functional round ``eco_boundary_1`` and the spare-cell round
``eco_spares_1`` (specification, section Boundary filter control). The 1.36 GHz revision and
the lanes are unchanged. The build is ``/var/cache/floatstone-tmc/build``; the figures below come
from the commits named with them.

Functional round
----------------

The round reads ``eco_141_2`` with its parasitics and the 1.41 GHz constraints, adds the new
logic, swaps buffers on the narrowest tile input paths to SLVT, marks every start cell and net to
be kept, places the new cells in free sites beside the registers they serve, lets the router
size the new cells and buffer the new nets, and routes the changed nets incrementally. It stops
if a start cell moved or was removed, or was resized to anything but another threshold.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - place (um)
   * - ``TOP_CFG`` registers, write and read logic, address decode of 0x0104
     - 3 SDFHx1, 27 gates
     - 311 to 318, 15 to 27 (south strip under lane 0, beside ``u_regs``)
   * - merge copy and lane select
     - 3 SDFHx1, 17 gates
     - 270 to 274, 25 to 28 (beside ``u_merge.slot_lane``)
   * - keep gate, its buffer and 64 AND gates at ``cross_bs``
     - 66
     - 190 to 260, along the ``cross_bs`` registers
   * - ring half's decode of 0x0104 and the OR on ``_027645_``
     - 7
     - 309 to 311, 18 to 19 (beside ``u_ring.message_cmd``)

The last group came after the first bench run on the patched RTL, which failed all 12 runs: the
ring half answered 0x0104 with status 2 before the access reached the core, because its list of
core addresses (``core_listed``) still ended at 0x0103. The RTL patch now lists 0x0104 there.
Synthesis left that decode without a name, so the round finds its net in the start netlist by
its truth table over the 16 held address bits (``scripts/function_net.py``), which gives one
net, ``_027645_``, and moves its three loads behind an OR gate with a decode of 0x0104.

Round log of commit 6321e42 (the round with the ring term)::

    flow: the ring half's decode _027645_ now also lists 0x0104, 3 loads moved
    flow: eco_boundary_1 added 121 cells, 6 of them registers
    flow: eco_boundary_1 before repair, 104 new or changed registers, setup WNS -17.4 ps, hold WNS 37.0 ps
    flow: eco_boundary_1 after repair, 104 new or changed registers, setup WNS 39.7 ps, hold WNS 37.0 ps

Repair found one slew violation on the keep net (64 loads) and added one buffer, which took the
new paths from -17.4 to +39.7 ps in the router's view, and the round ends with 122 added cells.
The netlist is proved equivalent to the patched RTL (``make top-equiv-boundary``).

A first build of the round named its new registers without the escaped brackets that the
database gives every other register. Extraction then wrote their pins under names that the
timer did not find, so their nets had no parasitics, and sign-off read setup -0.6 ps on
``tile0_dec_tdata[24]`` into lane 0's skid register: the port budgets count from the register
nearest the mean clock arrival, and that register moved from ``g_boundary[0].u_bse.delta[5][1]``
(720.9 ps) to ``u_merge.g_word[13].word_q[229]`` (722.0 ps). With the names fixed, sign-off of the
round (``--only frozen,parasitics,slack``, commit 2ccdc23) passed with setup +0.5 ps and hold
+1.8 ps.

Tile input margin
-----------------

The first release run of the revision (commit bbf6b4c, both rounds, the ring term included) was
stopped after its slack check, which failed::

    FAIL  slack        35 of 36 items passed, 358 s
            fail setup/func/SS: -0.000177 ns (at least 0), tile0_dec_tdata[24] to
            g_lane[0].u_dec_skid.capture_data[24]$_DFF_P_/D; 1 of 41297 endpoints miss

Sixty tile input paths had less than 5 ps of setup at SS, and all of them more than 60 ps of
hold at FF (62.3 ps on ``tile0_dec_tdata[24]``). Each sub-picosecond change of the mean clock
arrival can move the budgets' reference register by a picosecond, so the margin of release 1.0
(+0.5 ps) does not survive any change of the top. The router, with sign-off's constraints, read
13.1 ps of setup and 53.9 ps of hold on the failing path, so the clock raise's rounds, which
held 5 ps over budgets 8 ps tighter than sign-off's, had left these paths alone.

The functional round now swaps buffers on every input path under 12 ps of setup in its own view
(budgets 8 ps tighter) to SLVT, as long as 16 ps of hold remain: 639 paths were under the
margin, 379 buffers were swapped, and 322 paths stayed under it where no buffer was left to swap
or hold would have dropped below the margin::

    flow: 639 input paths under the setup margin, 379 buffers swapped to SLVT, 322 paths still under it
    flow: eco_boundary_1 adds 122 cells to the start layout, swaps the threshold of 379 and moves or removes none

.. list-table::
   :header-rows: 1

   * - sign-off, func mode
     - ``eco_141_2`` (release 1.0)
     - both rounds, before the swaps
     - both rounds, with the swaps
   * - setup at SS
     - +0.5 ps
     - -0.2 ps
     - +6.2 ps
   * - hold at FF
     - +2.2 ps
     - +1.8 ps
     - +1.8 ps
   * - run
     - release run, commit 2645c2d
     - stopped release run, commit bbf6b4c
     - ``--only frozen,slack``, commit 6a1c586

The SLVT share of the top rises from 22.84% to 23.05% (limit 28%, ``make slvt-top-boundary``).

Route usage west of lane 1
--------------------------

Release 1.0 leaves the fullest gcell columns of the south strip west of lane 1 at 83.9% of M4
and 73.6% of M6, with 70 edges one track over (review R14). On ``eco_boundary_1``,
``make top-columns-boundary`` reads M4 83.9%, 70 edges, and M6 73.7%: one net more than release
1.0 crosses the fullest M6 column at x = 200.64 um (393 nets against 392). It is the buffered
keep net, because 22 of the 64 ``cross_bs`` registers lie west of that line and the keep gate
beside ``u_bsbuf.read_done`` lies east of it. The check fails, and the miss is listed in
``signoff/pending``. Gating the existing ``bs_done`` buffer tree at its root, east of the line,
would add no crossing; it was not tried in this release.

Spare round
-----------

The spare round (record "Top spare cells, round 1" for its trial on ``eco_141_2``) runs on
``eco_boundary_1`` as the revision's last round. It places the same 62 islands, 558 cells, 0.54%
of the 102,445 standard cells of its start, routes the 124 tie nets without a router violation
and leaves the router's slack where it was::

    flow: 62 islands of 9 cells, 558 spare cells, each cell at most 3.42 um from its place
    flow: every row of 1780 within 50 um of an island
    flow: eco_spares_1 558 added, 0 removed, 0 resized, 0 moved
    flow: eco_spares_1 setup WNS at slow 1.0 ps, start 1.0 ps
    flow: eco_spares_1 hold WNS at fast 9.1 ps, start 9.1 ps

``make top-spares`` passes on its DEF (every row within 48.22 um of an island), and both rounds'
netlists are proved equivalent to the patched RTL.

Fill supply
-----------

The second release run of the revision (commit 6a1c586) failed its grid check and was stopped::

    FAIL  grid         6 of 7 items passed, 318 s
            fail pins: 725476 supply pins are on no net of their kind (global_connect ties cells
            that were added late): FILLER_0_10012/VDD, FILLER_0_10012/VSS, ...

The functional round marked every start net to be kept, so that repair would touch only the new
nets, and the supply nets were among them. The fill that the round places at its end then could
not be connected: 724,244 of the round's 950,940 supply pins were open, all on fill cells, and
the spare round, which reads that database, left its spare cells open as well. The round now
leaves the supply nets unmarked, and both rounds' databases have no open supply pin (0 of
952,172 after the spare round). The timing and the cells are those of the run before.

Sign-off
--------

The third release run (commit 47f840d, 10:39 to 11:46 UTC, 4,004 s, alone on the machine)
passed every check of the design and ended in SIGNOFF FAIL on two project checks::

    PASS  ir           2 of 2 items passed, 2274 s
    PASS  lvs          7 of 7 items passed, 2546 s
    PASS  routing      6 of 6 items passed, 3349 s
    PASS  mutants      2 of 2 items passed, 3382 s
    PASS  drc          3 of 3 items passed, 3884 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail tmc_lane: no run of its own has judged this GDS; see 'signoff help levels'
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tmc_top_141_boundary: run once with
            --record, and commit it
    SIGNOFF FAIL tmc_top_141_boundary (not signed off): 29 passed; failed: levels, record

The lane's 1.41 GHz GDS had been written again after this session's fresh checkout, because the
GDS merge was a date rule and its script had a new date. The new file differs from the one that
the lane's release run judged only in its time stamps, but the levels check compares the files
themselves, and without a lane run the top's power also left out the lanes (78.1 mW against
529.9 mW in release 1.0). The merges now have content stamps (commit 17f4485), and the judged
lane GDS was put back in the build. A release run compares its figures with the record and may
not write it, and the configuration had none yet.

The configuration then ran whole with ``--record`` (commit 17f4485, 12:00 to 13:14 UTC, 4,389 s,
alone), which wrote its figures to ``runs/signoff.csv``::

    PASS  ir           2 of 2 items passed, 2673 s
    PASS  lvs          7 of 7 items passed, 2765 s
    PASS  routing      6 of 6 items passed, 3487 s
    PASS  mutants      2 of 2 items passed, 3524 s
    PASS  drc          3 of 3 items passed, 4046 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    figures: ... synth_cells=46896 ... power_mw=529.99 period_ns=0.70922 setup_slack_ns=0.006185
      hold_slack_ns=0.001763 timed_endpoints=1.0384e+05 ... cells_touched=1059
    SIGNOFF PASS tmc_top_141_boundary: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``tmc_top_141`` (release 1.0)
     - ``tmc_top_141_boundary``
   * - setup at SS, hold at FF
     - +0.5 ps, +2.2 ps
     - +6.2 ps, +1.8 ps
   * - port registers from the mean
     - 29.8 ps
     - 29.9 ps
   * - IR drop, VDD and VSS
     - 1.78%, 1.74%
     - 1.78%, 1.74%
   * - power in the workload
     - 529.9 mW
     - 530.0 mW
   * - cells at synthesis, registers
     - 47,031, 19,490
     - 46,896, 19,496
   * - coverage, lines and branches
     - 98.4%, 97.1%
     - 98.4%, 97.1%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - bench simulation
     - 41 s
     - 28.5 s

The mutants' five survivors are those of release 1.0, in released code (``runs/top_mutants.rst``);
none lies in the new logic. The own checks of the revision on the same layouts: the IR drop of
both levels together is 2.40% on VDD and 2.34% on VSS (``make ir-split-boundary`` with the
1.41 GHz lane's release run), flat timing of the top with its four lanes meets setup by 1.0 ps
and hold by 7.8 ps in the func mode (shift +199.3 and +7.8 ps), skew is 38.3 ps inside a lane
and 93.2 ps across the hierarchy at SS, every scan chain shifts with chains 32 and 33 at 6,435
and 6,436 flops and the 62 spare flops off the chains, the four-state reset leaves no control
output or new bit unknown, and the route usage west of lane 1 is the listed miss above.

The revision's hand-off views (``make views``, ``build/views/1.41-boundary``) pass their
constraints check against this run (``make views-check-1.41-boundary-tmc_top``): with sign-off's
parasitics every slack lies within 5 ps of sign-off's, and with the view's own SPEF within 2% of
the period.

The ``--release`` run of this configuration on these layouts, at commit be32d4c, ended in
SIGNOFF PASS with 31 checks passed and the same figures (``runs/release_1_1.rst``).

Weaknesses
----------

- Two breaks of the copy in the merge were not caught by the testbench: a copy that loads only
  while the merge is idle stayed within the switch-point rules on the bench's traffic, and a
  register file that returns its value instead of the write data is hidden because the ring
  node returns a write's own data flit.
- A write at a picture boundary while traffic flows is held only to the general rules (one
  switch point, at most one old record after the response); the strict check that the next
  record carries the new setting runs only where the bench has drained.
- A fault inside the new logic gives the equivalence tool no quick counterexample (the proof
  used its whole budget and ended without an answer, which fails it), so the proof's bad case
  changes a port buffer instead.
- The spare check expects exactly 62 islands, the count of the specification, and must follow
  any change of the plan.
- The round's own move check covers standard cells; macros and lanes are left to sign-off's
  frozen check.
- A stage's stamp recorded the synthesis command with the checkout's absolute path, so a second
  checkout that shared one build folder reran every stage. A landing test tried that way in a
  second checkout was stopped once it had rerun the lane's first stages; the landing test in
  its own empty build is unaffected. Since commit 9146a31 the stamps name the script relative
  to the checkout: a second checkout's stamp of the lane's synthesis then equalled the first's,
  and no stage reran.
