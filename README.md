# FLOATSTONE-TMC

FLOATSTONE-TMC is the tile merge and filter decision collector of one encoder of an HEVC/VVC
transcoder, in the ASAP7 kit. Four tile lanes, one under each tile encoder core, compute SAO
edge and band statistics and ALF block classes per CTU and assemble the CTU records. The top
adds the deblocking strengths across the three internal tile boundaries, merges the records
into frame order and sends the statistics as whole packets. The block is built at 1.36 GHz at
the slow corner (SS, 0.63 V, 100 C, 5% OCV), and a second revision raises it to 1.41 GHz by
ECO rounds on the routed layouts. A third revision, first released in release 1.1, adds to the
1.41 GHz top a register that turns off the deblocking strengths of each tile boundary, by a
functional ECO with spare cells for later fixes by metal alone.

![Routed collector top](doc/images/tmc_top.png)

The picture shows the routed top, 1,341 x 224 um: the four lanes as their abstracts in a row
under the tile cores, the skid registers in the thin north strip, the record chain, statistics
links, boundary engines, ring node and core registers in the south strip, and the statistics
reorder with the four top SRAMs in the west block. The routed lane of the 1.36 GHz revision is in
[doc/images/tmc_lane.png](doc/images/tmc_lane.png).

## Status

This commit is **release 1.2** of FLOATSTONE-TMC. It corrects four design faults that the RTL
of every revision had, and the record latency at a switch to tile 2 or 3, which was 13 cycles
against the limit of 12 and which the testbench did not time (`runs/rtl_corrections.rst`):

- turning clock gating off (`LANE_CFG` bit 0) in a gap of the sample stream counted one step
  of the SAO statistics twice;
- a picture start 128 pictures ahead was taken as a jump over 127 pictures;
- the merge hung when the two tiles of a boundary were at CTU rows of different parity;
- the ports still took transfers in the third cycle of a core reset.

Each has a test in the project's testbenches that fails on the RTL of release 1.1 and passes
now. Every revision was laid out again from the corrected RTL by the same flow and rounds: the
lane and the top at 1.36 GHz, the 1.41 GHz rounds of both levels, and the two rounds of the
boundary revision on the new 1.41 GHz top. Two settings of the top changed. Its repair stages
read the input budgets 13 ps later than the constraints, because the router reads the tile
inputs 11.3 ps better than sign-off, and the first layout missed sign-off setup by 0.9 ps at
1.36 GHz. Its clock stage gives the wire repair buffers on clock nets the tree's largest buffer
and hangs late leaves of port registers higher, because the second layout's port registers lay
35.9 ps from their mean arrival, which passed sign-off at 1.36 GHz (bar 36.8 ps) and failed it
at 1.41 GHz (35.5 ps), where the rounds may not touch the tree; they now lie within 19.1 ps.
Releases 1.0 and 1.1 were signed off on the RTL before the corrections, so they carry the
faults. Every configuration passes its whole sign-off on the present layouts (the lane of
commit d473063, the top of commit 98bba6b), and all five passed `signoff run --release` on
them, on 27 and 28 December. Every input file that those runs hashed has the same sha256 at
this commit (`runs/release_1_2.rst`). The hand-off views of these layouts, their check against
the sign-off runs of the same layouts and the IR sums of both levels are in
`runs/rtl_corrections.rst` (section Views and IR sums).

| configuration | revision | `signoff run --record` | `signoff run --release` |
|---|---|---|---|
| `tmc_lane` | 1.36 GHz | SIGNOFF PASS, 28 checks passed, 3,601 s, commit d473063 | SIGNOFF PASS, 29 checks passed, 2,544 s, commit c071e0f |
| `tmc_lane_141` | 1.41 GHz | SIGNOFF PASS, 29 checks passed, 2,963 s, commit ef463a4, with a stale design description that left out two of the bench's tests | SIGNOFF PASS, 30 checks passed, 2,223 s, commit c071e0f |
| `tmc_top` | 1.36 GHz | SIGNOFF PASS, 29 checks passed, 4,117 s, commit 350f504 | SIGNOFF PASS, 30 checks passed, 3,581 s, commit 671eee6 |
| `tmc_top_141` | 1.41 GHz | SIGNOFF PASS, 30 checks passed, 5,621 s, commit 98bba6b | SIGNOFF PASS, 31 checks passed, 3,879 s, commit c071e0f |
| `tmc_top_141_boundary` | 1.41 GHz with `TOP_CFG` | SIGNOFF PASS, 30 checks passed, 5,746 s, commit 1177e64 | SIGNOFF PASS, 31 checks passed, 5,008 s, commit 3ca8c24 |

The lane's bench gained three tests after its record runs (`runs/lane_mutants.rst`), which its
release runs hold: they catch three mutants that had survived since release 1.0, and the lane's
mutants check now catches 29 of 30.

The design is signed off at a revision once its configurations pass on the same layouts, and a
release needs `signoff run --release` of each, as release 1.2 had.

## Targets against every revision

The figures come from the layouts of the corrected RTL. Each names its run: "record" is the
`signoff run --record` of that configuration (the runs table and `runs/signoff.csv`), "own
checks" the project's own scripts in the landing test's steps on the same build, "flow" the
flow's own reports (`runs/rtl_corrections.rst`). The release runs of the same layouts gave the
same sign-off figures, which their record check compares, and the lane's mutant counts come
from its release runs (`runs/release_1_2.rst`).

| target | limit | 1.36 GHz revision | 1.41 GHz revision | 1.41 GHz with `TOP_CFG` | from |
|---|---|---|---|---|---|
| `core_clk` at SS | 0.73529 ns; 0.70922 ns | 0.73529 ns | 0.70922 ns, setup uncertainty 21.3 ps | 0.70922 ns, setup uncertainty 21.3 ps | both revisions' limits |
| whole sign-off, lane | SIGNOFF PASS | SIGNOFF PASS, 28 checks, 3,601 s | SIGNOFF PASS, 30 checks, 2,223 s (release run) | the 1.41 GHz lane | record runs |
| whole sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks, 4,117 s | SIGNOFF PASS, 30 checks, 5,621 s | SIGNOFF PASS, 30 checks, 5,746 s | record runs |
| lane setup / hold at SS / FF | met | +22.3 / +6.8 ps | +11.3 / +6.8 ps | the 1.41 GHz lane | record runs |
| top setup / hold at SS / FF | met | +25.9 / +12.2 ps | +8.0 / +12.7 ps | +11.1 / +12.7 ps | record runs |
| `LUMA_PER_CYCLE`, lane cells at synthesis | nearest 65,000 within 4 to 8 | 4; 94,587 cells, 34,397 registers | same netlist | same lane | record run |
| top cells at synthesis | about 30,000 | 46,865 by the sign-off's count, 19,491 registers, lanes as black boxes | same netlist | 47,349 on the patched synthesis | record run |
| `ctu_cycles` x `luma_per_cycle` | at most 4,096 | 1,024 x 4 = 4,096 | 1,024 x 4 = 4,096 | 1,024 x 4 = 4,096 | benches |
| `record_latency_cycles`, over every timed record | at most 12 | 11 (10 at a switch to tile 2 or 3) | same RTL | same merge | top bench |
| coverage, lines and branches | at least 90% | lane 99.8% and 99.0%, top 98.9% and 97.5% | same RTL and benches | top 98.9% and 97.5% on the patched RTL and bench | record runs |
| mutants, all and control logic | 85% of 30, 70% of 20 | lane 29 and 20; top 27 and 18 | same RTL and benches | top 27 and 18 on the patched RTL and bench | record runs |
| port registers from the mean (R9) | 30 ps planned; sign-off's bar 5% of the period, 36.8 ps and 35.5 ps | lane 34.9 ps; top 19.2 ps at SS, 16.2 ps at TT, 17.5 ps at FF | lane 34.9 ps; top 19.1 ps at SS, 16.1 ps at TT, 17.5 ps at FF | top 19.1 ps | record runs |
| static IR drop, lane / top | 1% / 2% a rail, 3% together | lane 0.57%, top 1.73%; together 2.29% | lane 0.57%, top 1.77%; together 2.34% | lane 0.57%, top 1.77%; together 2.34% | record runs |
| power in the sign-off workload | reported | lane 109.4 mW, top 512.0 mW | lane 112.0 mW, top 524.5 mW | top 524.6 mW | record runs |
| DRC, LVS, router violations | clean | lane clean, top clean | lane clean, top clean | clean | record runs; own checks |
| cells touched by the ECO, all rounds | at most 3% of the base's cells | none | lane 6 of 119,562 (one round); top 244 of 97,277, 0.25% (two rounds) | against `eco_141_2`: 683 added (125 and 558 spares) and 61 resized, none moved or removed | own checks |
| farthest cell move | 5 um | none | lane 0 um, top 0 um | 0 um | own checks |
| clock tree | unchanged by the ECO | base | no difference in 5,247 lane and 1,081 top clock nets | no difference in 1,081 clock nets; the 6 new registers join existing leaves, the 62 spare flops' clocks are tied | own checks |
| SLVT share | at most 28% a level | lane 12.25%, top 16.20% | lane 12.25%, top 16.10% | top 16.06% | own checks |
| skew within a lane, across the hierarchy (R10) | 60 ps, 120 ps | 53.1 ps at SS, 27.5 ps at FF; 95.2 ps at SS, 38.7 ps at FF | same trees | same trees | own checks (flat timing) |
| flat timing of the top with four lanes, setup / hold | met | func +24.1 / +6.8 ps, shift +314.9 / +6.8 ps | func +6.0 / +6.8 ps, shift +314.9 / +6.8 ps | func +6.0 / +6.8 ps, shift +314.9 / +6.8 ps | own checks |
| equivalence with the RTL | proved | synthesis and routed netlist of both levels | each round of both levels | both rounds and the patched synthesis against the patched RTL | own checks |
| scan shift, four-state reset | every chain, none unknown | pass at both levels | every chain shifts in the rounds' netlists; same RTL for the reset | every chain shifts (32 and 33 three flops longer, 6,436 flops); none unknown on the patched RTL | own checks |
| top global route west of lane 1 (R14) | no overflow, M4 and M6 under 70% | M4 79.2%, M6 69.3% of the adjusted tracks, 43 gcell edges over by 44 tracks; detailed route clean; open item `top_columns` | the rounds reroute only their own nets | M4 79.2%, M6 69.4%, 43 edges; open item `top_columns_boundary` | own checks |
| merge protocol model | no error, no deadlock | passes, 28.4 million states | same RTL | same protocol | `make model` |

## Open

- The lane's mutants check leaves one survivor, the ALF unit's clock gate held open, which is
  argued to change no port but not proved (`runs/lane_mutants.rst`). The lane bench does not
  check that the input buffers take up to five sample beats on consecutive cycles, nor the
  acceptance rate while the source pauses.
- R14, route usage west of lane 1 (`top_columns` and `top_columns_boundary` in
  `signoff/pending`): on the present top the fullest M4 column of the south strip reads 79.2%
  of the adjusted tracks, M6 69.3%, with 43 gcell edges over by 44 tracks, and detailed routing
  ends clean. The boundary rounds read 69.4% on M6 (two more nets in that column after their
  incremental reroute). Holding the merge's output queue over its ports met 70% on release
  1.0's layout but missed sign-off setup by 3.2 ps on lane 3's tile inputs, so it is not in the
  flow (`runs/top_columns.rst`).
- The lane's port registers lie within 34.9 ps of their mean clock arrival: inside sign-off's
  bar at both clocks (36.8 ps and 35.5 ps) but over the 30 ps that the design review planned
  (R9). The top's lie within 19.1 ps.
- The new tests have known limits (`runs/rtl_corrections.rst`, section Weaknesses): the gating
  test catches the double count only where the write lands 2 to 6 cycles after a lone beat, a
  start 128 ahead in the middle of a picture is not tried, the record latency is timed from a
  completion 4 cycles after the last input beats, and the top bench reaches a random power-up
  state only through the simulator's own option.
- The boundary revision's checks have known gaps, listed in `runs/eco_boundary.rst` (section
  Weaknesses): two breaks of the merge's copy that the testbench does not catch, and a strict
  picture-boundary check only where the bench has drained.
- A whole `make signoff` needs the machine to itself and more memory than it has: the top's
  mutant proofs take 23 to 28 GB each, and one clean run of the four release 1.0
  configurations used up to 36 GB of swap and took 5 h 10 min (`runs/release_1_0.rst`,
  section Memory). On this machine with the new layouts, the lane's whole sign-off took
  3,601 s beside the landing test's steps, and the top's 6,925 s, with a mutants check of the
  boundary revision beside it for its last 37 minutes, and the 1.41 GHz top's 5,621 s on the
  present top, beside the landing test's steps for its first 75 minutes.
- Targets without a content stamp (the abstracts, views and own checks) follow file dates, so a
  fresh checkout that shares a build folder writes them again, with the same content.
- A fault inside the new logic of the functional round gives the equivalence tool no quick
  counterexample, so the proof's bad case changes a port buffer (`make top-equiv-boundary-bad`).
- The router violation report that CI judges is written before the route stage's repair on
  extracted wires, so a violation that the repair's reroute leaves is seen only by sign-off's
  DRC of the final GDS.
- The top's core scan chains hold about 6,430 flops against the lanes' 4,300, which sets the
  tester's shift time (integration notes, section Test).
- The top's GDS merge names the lane's LEF by a path relative to the working folder, which the
  layout reader looks for beside the DEF, so it first places an empty `tmc_lane` cell and then
  takes the lane's own GDS in its place (a warning in the flow's log). DRC and LVS of the top
  read the merged GDS.

## Earlier releases

Release 1.1 (commit 9c64f03) added the boundary revision, and release 1.0 (commit e7eeb2c)
delivered the 1.36 GHz and 1.41 GHz revisions. Every configuration of both ended in SIGNOFF PASS
in its `--release` run (`runs/release_1_0.rst`, `runs/release_1_1.rst`), on the RTL before the
corrections above, so both carry the four faults that release 1.2 corrects. The scripts of
their rounds are the same files that make runs now, and those commits rebuild their layouts.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing test: lock, the generated copies of the 1.41 GHz constraints and design descriptions against their generators, design and benches, four-state runs, both levels to GDS with the early sign-off of their placed layouts, their floorplan and scan targets, router violations, equivalence, scan, utilisation, skew, SLVT, flat timing and route column checks, the 1.41 GHz rounds of both levels with their proofs and checks and the early sign-off of both 1.41 GHz configurations, the boundary revision's patch, bench, rounds, proofs and checks and the early sign-off of its synthesis, coverage and mutants |
| `make generated-check`, `make generated-check-bad` | the committed 1.41 GHz constraints and design descriptions against what their generators write from the committed sources; the check on a design description that misses a run |
| `make lane-check`, `make top-check`, `make lane-route-drc`, `make top-route-drc` | each level's placed layout and flow settings against its floorplan and scan targets, and each level's router report, which must exist and be empty; `make lane-check-bad`, `make top-check-bad` and `make own-bad` run them on bad inputs |
| `make bench` | both testbenches under the sign-off command |
| `make lane-final`, `make top-final` | one level from synthesis to GDS; each stage saves a database in `build/<level>/` |
| `make views` | the hand-off views of every revision in `build/views/1.36`, `build/views/1.41` and `build/views/1.41-boundary`: routed databases, DEF, GDS, netlists, SPEF per corner, LEF and Liberty per corner, SDC per mode resolved on the routed layout (integration notes, sections Hand-off views and Constraints of the views) |
| `make lane-eco-141`, `make lane-abstract-141`, `make top-eco-141`, `make top-abstract-141` | the 1.41 GHz rounds on the routed levels (lane round 1, top rounds 1 and 2), and the 1.41 GHz abstracts |
| `make own-checks-eco`, `make own-checks-top-eco`, `make lane-equiv-eco`, `make top-equiv-eco` | the rounds' own checks (move, cells touched, clock tree, SLVT, skew, flat timing) and their proofs |
| `make boundary-src`, `make boundary-synth` | the patched RTL and testbench of the boundary revision in `build/boundary/src`, and the patched top's synthesis |
| `make top-eco-boundary`, `make top-equiv-boundary`, `make own-checks-boundary`, `make top-spares` | the boundary revision's two rounds on the 1.41 GHz top, their proofs against the patched RTL, their own checks (frozen start, SLVT, skew, flat timing, scan shift, four-state reset, IR drop of both levels, route usage west of lane 1) and the spare islands' check |
| `make signoff` | every revision of both levels from a clean build to GDS and their views, the whole sign-off of `tmc_lane`, `tmc_top`, `tmc_lane_141`, `tmc_top_141` and `tmc_top_141_boundary`, and every own check of every revision; its last line names each failed step and the open item that lists it; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars |
| `make views-check`, `make views-check-bad` | every view's SDC, netlist and SPEF timed in a fresh OpenSTA session at each mode and corner, against the sign-off run of the same layout; the check on a changed constraint and a missing SPEF |
| `make checks`, `make own-checks`, `make own-bad` | equivalence, scan-shift and four-state checks; the own physical checks and flat timing; the own checks on their bad inputs |
| `make lane-picture`, `make top-picture` | the layout pictures in `doc/images/` |
| `make model` | the Murphi model of the merge protocol (outside CI; needs the Debian package rumur) |

The project needs the sign-off command `signoff`, OpenROAD, KLayout, Verilator and the ASAP7
platform of OpenROAD-flow-scripts, which the flow reads from `FLOW_HOME` (by default
`/opt/orfs/flow`). The synthesis, place-and-route, simulation and equivalence
tools and their versions are listed in [tools/README.rst](tools/README.rst). `build/` holds
every generated file and is never committed.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with its structure, sizes, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, formats, register map, resets and ordering
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [runs/](runs/): the runs table and a record of each run that decided something
- [model/README.rst](model/README.rst): the merge protocol model
