# FLOATSTONE-TMC

FLOATSTONE-TMC is the tile merge and filter decision collector of one encoder of an HEVC/VVC
transcoder, in the ASAP7 kit. Four tile lanes, one under each tile encoder core, compute SAO
edge and band statistics and ALF block classes per CTU and assemble the CTU records. The top
adds the deblocking strengths across the three internal tile boundaries, merges the records
into frame order and sends the statistics as whole packets. The block is built at 1.36 GHz at
the slow corner (SS, 0.63 V, 100 C, 5% OCV), and a second revision raises it to 1.41 GHz by
ECO rounds on the routed layouts. A third revision, release 1.1, adds a register that turns off
the deblocking strengths of each tile boundary to the 1.41 GHz top by a functional ECO, with
spare cells for later fixes by metal alone.

![Routed collector top](doc/images/tmc_top.png)

The picture shows the routed top, 1,341 x 224 um: the four lanes as their abstracts in a row
under the tile cores, the skid registers in the thin north strip, the record chain, statistics
links, boundary engines, ring node and core registers in the south strip, and the statistics
reorder with the four top SRAMs in the west block. The routed lane of the 1.36 GHz revision is in
[doc/images/tmc_lane.png](doc/images/tmc_lane.png).

## Release 1.1

This commit is **release 1.1** of FLOATSTONE-TMC. It adds a third revision, the 1.41 GHz top
with the register `TOP_CFG` (0x0104), whose bit k turns off the cross-tile deblocking strengths
of the boundary between tiles k and k+1, as H.265 and H.266 pictures ask when they do not filter
across tiles (interface document, section Boundary filter control). The change is one patch
(`eco/boundary_control.patch`) that make applies to a copy of the RTL and testbench, and two
scripted rounds on the routed 1.41 GHz top: `eco_boundary_1` adds 122 cells and swaps the
threshold of 379 input buffers, and `eco_spares_1` adds 62 islands of spare cells (558 cells).
No start cell is moved or removed, the clock tree gains only the new registers' clock pins, and
both rounds' netlists are proved equivalent to the patched RTL. The 1.36 GHz revision (the A0
database), the 1.41 GHz revision of release 1.0 and the lanes are unchanged, and make still
builds them exactly as they were signed off.

`signoff run --release` of the revision's configuration ended in SIGNOFF PASS
(`runs/release_1_1.rst`):

| configuration | revision | verdict | run |
|---|---|---|---|
| `tmc_top_141_boundary` | 1.41 GHz with `TOP_CFG` | SIGNOFF PASS, 31 checks passed, 4,023 s | `signoff run --release`, commit be32d4c |
| `tmc_top_141_boundary` | 1.41 GHz with `TOP_CFG` | SIGNOFF PASS, 30 checks passed, 4,389 s | `signoff run --record`, commit 17f4485, which wrote `runs/signoff.csv` |

Both runs judged the same layouts (the 60 input files that the recorded run hashed were
unchanged), and the lane is the 1.41 GHz lane of release 1.0 with the GDS that its own release
run judged. Three release runs before the passing one gave no pass, and each cause was fixed:
two were stopped on a failed check (a tile input 0.2 ps short of setup; the fill's supply pins
on no net), and one failed the levels check (the lane's GDS written again with new time stamps)
and the record check (no recorded figures yet) (`runs/eco_boundary.rst`).

The landing test (`.ci/run`, which runs `make ci`) of commit 43c9942 ran on this machine in a
fresh clone with an empty build folder, an empty `HOME` and no environment but `PATH`, alone:
every step passed or is one of the two listed route columns misses, the mutants of the lane,
top and boundary revision included, and it ended with exit status 0 in 3,847 s, with a build
folder of 12.3 GB at its largest. A landing test of an earlier commit had failed for want of
disk space on the machine, not on a check (`runs/release_1_1.rst`).

## Release 1.0

Release 1.0 of FLOATSTONE-TMC is commit e7eeb2c: the 1.36 GHz revision, signed off, and the
1.41 GHz revision made from it by ECO rounds, with the hand-off views of both (`make views`,
integration notes). `signoff run --release` ran on each of the four configurations, on the
layouts that `make views` builds from commit 69793ff (`runs/release_1_0.rst`), and all four
ended in SIGNOFF PASS:

| configuration | revision | release verdict | run |
|---|---|---|---|
| `tmc_lane` | 1.36 GHz | SIGNOFF PASS, 29 checks passed, 2,085 s | commit 654fbce |
| `tmc_top` | 1.36 GHz | SIGNOFF PASS, 30 checks passed, 3,777 s (third attempt; the first two were stopped in the mutants check for memory) | commit a7993ed |
| `tmc_lane_141` | 1.41 GHz | SIGNOFF PASS, 30 checks passed, 2,004 s | commit e4d66f0 |
| `tmc_top_141` | 1.41 GHz | SIGNOFF PASS, 31 checks passed, 4,161 s | commit 2645c2d |

The base layouts are the same as in the clean `make signoff` of commit 681b16d, which ended in
SIGNOFF PASS for both levels (`runs/signoff_clean.rst`): the rebuilt netlists and DEF have the
same md5, and only the GDS files' time stamps differ. The top's mutant proofs need more memory
than this machine has beside anything else: its first two 1.36 GHz release runs were stopped,
and the third, alone with 60 GB of swap, passed (record). The landing test (`.ci/run`, which
runs `make ci`) of commit 87a7e4c ran on this machine in a fresh clone, with an empty build
folder and an empty `HOME`, alone: every step passed or is the listed route columns miss, the
top's mutants included, and it ended with exit status 0 in 2,506 s.

## Targets against every revision

Each figure names its run; "release" is the `--release` run of that configuration in
`runs/release_1_0.rst`, "clean" the clean `make signoff` of commit 681b16d. The figures of the
boundary revision come from its release run (`runs/release_1_1.rst`, commit be32d4c), which
equal those of its recorded run, and from its own checks (`runs/eco_boundary.rst`).

| target | limit | 1.36 GHz revision | 1.41 GHz revision | 1.41 GHz with `TOP_CFG` (1.1) | from |
|---|---|---|---|---|---|
| `core_clk` at SS | 0.73529 ns; 0.70922 ns | 0.73529 ns | 0.70922 ns, setup uncertainty 21.3 ps | 0.70922 ns, setup uncertainty 21.3 ps | both revisions' limits |
| whole sign-off, lane | SIGNOFF PASS | SIGNOFF PASS, 29 checks, 2,085 s | SIGNOFF PASS, 30 checks, 2,004 s | the 1.41 GHz lane, unchanged | release runs |
| whole sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks, 3,777 s | SIGNOFF PASS, 31 checks, 4,161 s | SIGNOFF PASS, 31 checks, 4,023 s (release run, commit be32d4c) | release runs |
| lane setup / hold at SS / FF | met | +24.6 / +4.5 ps | +11.4 / +7.7 ps | +11.4 / +7.7 ps (same lane) | release runs |
| top setup / hold at SS / FF | met | +6.3 / +10.3 ps | +0.5 / +2.2 ps | +6.2 / +1.8 ps | release runs |
| `LUMA_PER_CYCLE`, lane cells at synthesis | nearest 65,000 within 4 to 8 | 4; 94,387 cells, 34,397 registers | same netlist | same lane | lane runs |
| top cells at synthesis | about 30,000 | 47,031 by the sign-off's count, 19,490 registers, lanes as black boxes | same netlist | 46,896 by the sign-off's count, 19,496 registers (patched synthesis) | top runs |
| `ctu_cycles` x `luma_per_cycle` | at most 4,096 | 1,024 x 4 = 4,096 | 1,024 x 4 = 4,096 | 1,024 x 4 = 4,096 | benches of every run |
| `record_latency_cycles` | at most 12 | 10 | 10 | 10 | top runs |
| coverage, lines and branches | at least 90% | lane 99.8% and 99.0%, top 98.4% and 97.1% | same RTL and benches | top 98.4% and 97.1% on the patched RTL and bench | release runs |
| mutants, all and control logic | 85% of 30, 70% of 20 | lane 26 and 20; top 27 and 18 | lane 26 and 20; top 27 and 18 | top 27 and 18 on the patched RTL and bench | release runs |
| port registers from the mean (R9) | 30 ps | lane 26.3 ps, top 29.8 ps | lane 26.3 ps, top 29.8 ps | top 29.9 ps | release runs |
| static IR drop, lane / top | 1% / 2% a rail, 3% together | 0.59% / 1.74% VDD, 1.70% VSS; together 2.33% and 2.27% (`make ir-split`) | 0.62% / 1.78% VDD, 1.74% VSS; together 2.40% and 2.34% (`make ir-split-141`) | top 1.78% VDD, 1.74% VSS; with the 1.41 GHz lane 2.40% and 2.34% (`make ir-split-boundary`) | release runs and their reports |
| power in the sign-off workload | reported | lane 110.3 mW, top 517.1 mW | lane 113.0 mW, top 529.9 mW | top 530.0 mW | release runs |
| DRC, LVS, crossings, gate-level runs | clean, 8 crossings, every run | clean, 8 of 8, 24 of 24 | clean, 8 of 8, 24 of 24 | clean, 8 of 8, 24 of 24 | release runs |
| cells touched by the ECO, all rounds | at most 3% of the base's cells | none | lane 5 of 3,755 (one round); top 1,100 of 3,058 (two rounds), 1,116 by the sign-off's frozen count, which counts a cell both resized and moved twice | against `eco_141_2`: 680 added (122 and 558 spares) and 379 resized, none moved or removed | own check; release runs' goals |
| farthest cell move | 5 um | none | lane 0 um, top 2.92 um | 0 um | own check `make own-checks-eco own-checks-top-eco` |
| clock tree | unchanged by the ECO | base | no difference in 5,256 lane and 1,360 top clock nets | unchanged, but for the clock pins of the 6 new registers; the 62 spare flops' clocks are tied | frozen check and own check |
| SLVT share | at most 28% a level | lane 12.4%, top 22.7% | lane 12.43%, top 22.84% | top 23.05% | clean; own checks |
| skew within a lane, across the hierarchy (R10) | 60 ps, 120 ps | 38.3 ps; 93.2 ps at SS, 48.5 ps at FF | 38.3 ps; 93.2 ps at SS, 48.5 ps at FF | 38.3 ps; 93.2 ps at SS, 48.5 ps at FF | own checks |
| flat timing of the top with four lanes, setup / hold | met | func +1.7 / +4.7 ps, shift +199.7 / +4.7 ps | func +5.7 / +7.8 ps, shift +199.7 / +7.8 ps | func +1.0 / +7.8 ps, shift +199.3 / +7.8 ps | own checks (`make flat-timing`, `make flat-timing-141`) |
| equivalence with the RTL | proved | both levels | each round of both levels | both rounds and the patched synthesis against the patched RTL | `make checks`, `make lane-equiv-eco top-equiv-eco` |
| scan shift, four-state reset | every chain, none unknown | pass at both levels | every chain shifts in the rounds' netlists (`make lane-scan LANE_CHECK_STAGE=eco_141_1`, `make top-scan TOP_CHECK_STAGE=eco_141_2`); same RTL for the reset | every chain shifts (32 and 33 three flops longer, the spare flops off the chains); none unknown on the patched RTL, new bits included | clean; run by hand on commit e4d66f0 |
| top global route west of lane 1 (R14) | no overflow, M4 and M6 under 70% | 70 gcell edges one track over; M4 83.9%, M6 73.6% of the adjusted tracks; detailed route clean | not measured: the rounds reroute only their own nets on the base's routing | M4 83.9%, M6 73.7% (one net over release 1.0), 70 edges; open item `top_columns_boundary` | `make top-columns`, `runs/top_columns.rst` |
| merge protocol model | no error, no deadlock | passes, 28.4 million states | same RTL | same protocol | `make model` |

## Open

- Boundary revision, route usage west of lane 1 (`top_columns_boundary` in `signoff/pending`):
  the rounds add one net across the fullest M6 column of the south strip at 200.64 um, the
  buffered keep signal of the 64 `cross_bs` gates, so M6 reads 73.7% against release 1.0's
  73.6% (M4 83.9% and 70 edges as before). Gating the existing `bs_done` buffer tree at its
  root, east of the column, would add no crossing and was not tried (`runs/eco_boundary.rst`).
- A whole `make signoff` needs the machine to itself and more memory than it has: one clean run
  of the four release 1.0 configurations on a 15-core machine with 47 GB of memory used up to
  36 GB of swap (its largest process 26 GB, in the top's mutant proofs) and took 5 h 10 min.
  The fifth configuration adds its own sign-off run, 1 h 13 min (4,389 s) on this machine alone, with the
  same mutant proofs.
- The boundary revision's hold margin is +1.8 ps at FF, and its setup margin comes from the 379
  input buffers that the functional round swaps to SLVT: the port budgets count from the
  register nearest the mean clock arrival, which any change of the top moves by a picosecond or
  so.
- The boundary revision's checks have known gaps, listed in `runs/eco_boundary.rst` (section
  Weaknesses): two breaks of the merge's copy that the testbench does not catch, and a strict
  picture-boundary check only where the bench has drained.
- Targets without a content stamp (the abstracts, views and own checks) follow file dates, so a
  fresh checkout that shares a build folder writes them again, with the same content. The flow
  stages and GDS merges have content stamps, which since commit 9146a31 hold no checkout path.
- A fault inside the new logic of the functional round gives the equivalence tool no quick
  counterexample: a changed gate in front of `cross_bs` used the whole proof budget and ended
  without an answer (which fails the proof). The proof's bad case therefore changes a port
  buffer (`make top-equiv-boundary-bad`).
- The views' SPEF is the router's extraction, not sign-off's: on the 1.41 GHz top it reads
  6.9 ps more hold at FF than sign-off (integration notes, section Constraints of the views).
- R14: global route of the top leaves 70 gcell edges of the south strip west of lane 1 one
  track over the router's adjusted capacity, with free edges beside each, and detailed
  routing ends clean. Holding the merge's output queue over its ports left 16 edges and met
  70% on M4 and M6, but sign-off timing then missed setup by 3.2 ps on lane 3's tile inputs, so
  it is not in the flow (`runs/top_columns.rst`). The item stays open after three attempts, in
  `signoff/pending`.
- A whole sign-off of the top needs the machine to itself: the mutants check's two proofs take
  23 to 28 GB each, and two release runs of the 1.36 GHz top that shared the machine or ran
  with 40 GB of swap were stopped before a verdict (`runs/release_1_0.rst`, section Memory).
- The top's 1.41 GHz setup margin is thin: +0.5 ps at SS on a tile input into lane 0's skid
  register (`runs/eco_141_top.rst`).
- In the 1.41 GHz top's release run the mutants check's proofs of the survivors did not finish
  within 45 minutes, so the three and two surviving mutants were not tried for equivalence;
  the counts come from simulation alone. In the 1.36 GHz top's run the check did not try the
  survivors for differences that no output uses (the design too large for it); the five
  survivors are analysed in `runs/top_mutants.rst`.
- The top's core scan chains hold 6,433 flops against the lanes' 4,300, which sets the tester's
  shift time (integration notes, section Test).
- The top's GDS merge names the lane's LEF by a path relative to the working folder, which the
  layout reader looks for beside the DEF, so it first places an empty `tmc_lane` cell and then
  takes the lane's own GDS in its place (a warning in the flow's log). DRC and LVS of the top
  read the merged GDS and pass.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing test: lock, design and benches, four-state runs, both levels to GDS with their equivalence, scan, utilisation, skew, SLVT, flat timing and route column checks, the 1.41 GHz rounds of both levels with their proofs and checks, the boundary revision's patch, bench, rounds, proofs and checks, early sign-off, coverage and mutants |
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
