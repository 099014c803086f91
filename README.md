# FLOATSTONE-TMC

FLOATSTONE-TMC is the tile merge and filter decision collector of one encoder of an HEVC/VVC
transcoder, in the ASAP7 kit. Four tile lanes, one under each tile encoder core, compute SAO
edge and band statistics and ALF block classes per CTU and assemble the CTU records. The top
adds the deblocking strengths across the three internal tile boundaries, merges the records
into frame order and sends the statistics as whole packets. The block is built at 1.36 GHz at
the slow corner (SS, 0.63 V, 100 C, 5% OCV) and is to be raised to 1.41 GHz by ECO.

![Routed collector top](doc/images/tmc_top.png)

The picture shows the routed top, 1,341 x 224 um: the four lanes as their abstracts in a row
under the tile cores, the skid registers in the thin north strip, the record chain, statistics
links and boundary engines in the south strip, and the ring node, registers and the four top
SRAMs in the west block. The placed lane is in [doc/images/tmc_lane.png](doc/images/tmc_lane.png).

## Status

Both levels are **signed off at 1.36 GHz**. `make signoff` from a clean checkout of commit
681b16d rebuilt both levels to GDS from an empty build folder and ended in SIGNOFF PASS for the
lane and for the top, in 2 h 33 min (`runs/signoff_clean.rst`). Every own check on those
layouts passed except one: the top's global route still overflows by single tracks west of
lane 1 (design review R14), which is listed in `signoff/pending` and below. The commits after
681b16d add the 1.41 GHz rounds. Of the base revision's flow they change only how the final
stage writes its files, and the base layouts rebuilt after that change have the same netlists,
DEF and SPEF (md5) as the clean run. The landing test (`make ci`) of commit 738adaa passed on
this machine in 53 minutes, with its two listed misses (route columns and the top's 1.41 GHz
round checks). The RTL froze at commit bd77c55,
and the changes since (commit c4242af) each have their reason from a report. Every figure names
its run and commit.

| target | limit | measured | from |
|---|---|---|---|
| `LUMA_PER_CYCLE`, lane cells at synthesis | nearest 65,000 within 4 to 8 | 4; 94,387 cells, 34,397 registers | lane whole run, commit 681b16d |
| top cells at synthesis | about 30,000 | 47,031 by the sign-off's count, 19,490 registers, lanes as black boxes | top whole run, commit 681b16d |
| `ctu_cycles` x `luma_per_cycle` | at most 4,096 | 1,024 x 4 = 4,096 | both whole runs |
| `record_latency_cycles` | at most 12 | 10 | top whole run |
| lane bench, top bench | every run passes | every run passes | both whole runs |
| coverage, lines and branches | at least 90% | lane 99.8% and 99.0%, top 98.4% and 97.1% | both whole runs |
| mutants, all and control logic | 85% of 30, 70% of 20 | lane 26 and 20; top 27 and 18 | both whole runs |
| lane whole sign-off | SIGNOFF PASS | PASS in 2,875 s: setup +24.6 ps, hold +4.5 ps at FF, skew 41.3 ps, 110.3 mW, IR 0.59% | `runs/signoff_clean.rst`, commit 681b16d |
| top whole sign-off | SIGNOFF PASS | PASS in 5,274 s: setup +6.3 ps, hold +10.3 ps at FF, lane model minimum period +28.3 ps, skew 58.4 ps, 517 mW | same run |
| port registers from the mean (R9) | 30 ps | lane 26.3 ps, top 29.8 ps | same run |
| lane start utilisation | 62%, outline frozen | 61.8% in 277.56 x 158.76 um | same run |
| top static IR drop | 2% | 1.74% VDD, 1.70% VSS; with the lane 2.33% and 2.27% against 3% (`make ir-split`) | same run |
| top DRC, LVS, crossings, gate-level runs | clean, 8 crossings, every run | DRC and LVS clean, crossings 8 of 8, 24 of 24 gate-level runs from every start | same run |
| top global route west of lane 1 (R14) | no overflow, M4 and M6 under 70% | 70 gcell edges one track over; fullest column M4 83.9%, M6 73.6% of the tracks left after blockages and the router's adjustment (41.9% and 45.6% of all tracks); detailed route clean | `make top-columns` in the same run, `runs/top_columns.rst` |
| SLVT share | at most 28% a level | lane 12.4%, top 22.7% | same run |
| skew across the hierarchy (R10), within a lane | 120 ps, 60 ps | 93.2 ps at SS, 48.5 ps at FF; lane 38.3 ps | same run |
| flat setup / hold, func and shift | met | func +1.7 / +4.7 ps, shift +199.7 / +4.7 ps | same run |
| equivalence with the RTL, scan shift, four-state reset | proved, every chain, none unknown | pass at both levels (lane 8 chains of 4,298 to 4,300 flops) | same run |
| merge protocol model | no error, no deadlock | passes, 28.4 million states | `make model` |

The 1.41 GHz revision (`core_clk` at 0.70922 ns) is made by ECO rounds on the signed-off
layouts and is not signed off yet. Its figures come from sign-off runs of the timing,
electrical and frozen groups only (`signoff run ... --only slack,electrical,frozen`).

| level, round | sign-off setup / hold | cells touched, limit 3% | largest move | from |
|---|---|---|---|---|
| lane, base at 0.70922 ns | +8.5 / +4.5 ps | none | none | `runs/eco_141_lane.rst` |
| lane, round 1 | +11.4 / +7.7 ps, electrical and frozen pass | 5 of 3,755 | 0 um | same record, commit c3dbb4e |
| top, base at 0.70922 ns | -7.7 ps on 209 tile-input ends / +10.3 ps | none | none | `runs/eco_141_top.rst` |
| top, round 1 | -0.7 ps on one end (`mrg_tready`) / +3.0 ps, electrical and frozen pass | 974 of 3,058 | 2.4 um | same record, commit ba7aae7 |

Both rounds are proved equivalent to the frozen RTL, keep the clock tree, and keep SLVT under
28% (lane 12.4%, top 22.9%). Flat timing of the top round with its four lanes misses func setup
by 0.6 ps on the same end and passes in the shift mode.

Open:

- R14: global route of the top leaves 70 gcell edges of the south strip west of lane 1 one
  track over the router's adjusted capacity, with free edges beside each, and detailed
  routing ends clean. The output bus of the merge crowds the port row, and the record chain
  runs beside the registers that face lane 0's pins. Holding the merge's output queue over its
  ports left 16 edges and met 70% on M4 and M6, but sign-off timing then missed setup by
  3.2 ps on lane 3's tile inputs, so it is not in the flow (`runs/top_columns.rst`).
- The top's core scan chains hold 6,433 flops against the lanes' 4,300, which sets the tester's
  shift time (integration notes, section Test).
- The 1.41 GHz revision: the top's round 1 misses setup by 0.7 ps on `mrg_tready` to the
  merge's output register, whose cells are all SLVT already. No whole 1.41 GHz sign-off has
  run, so DRC, LVS, IR drop, the bench and the SDC checks are unchecked for it, and
  `make signoff` does not build or sign it off yet. The hand-off views of this revision and
  release 1.0 are still to come.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing test: lock, design and benches, four-state runs, both levels to GDS with their equivalence, scan, utilisation, skew, SLVT, flat timing and route column checks, the 1.41 GHz rounds of both levels with their proofs and checks, early sign-off, coverage and mutants |
| `make bench` | both testbenches under the sign-off command |
| `make lane-final`, `make top-final` | one level from synthesis to GDS; each stage saves a database in `build/<level>/` |
| `make views` | the hand-off views: routed databases, GDS, netlists, SPEF, the lane's LEF and Liberty |
| `make lane-eco-141`, `make lane-abstract-141`, `make top-eco-141` | the 1.41 GHz rounds on the routed levels, and the lane's 1.41 GHz views for the top |
| `make own-checks-eco`, `make own-checks-top-eco`, `make lane-equiv-eco`, `make top-equiv-eco` | the rounds' own checks (move, cells touched, clock tree, SLVT, skew, flat timing) and their proofs |
| `make signoff` | every level from a clean build to GDS, the whole sign-off of the lane and then the top, and every own check; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make checks`, `make own-checks`, `make own-bad` | equivalence, scan-shift and four-state checks; the own physical checks and flat timing; the own checks on their bad inputs |
| `make lane-picture`, `make top-picture` | the layout pictures in `doc/images/` |
| `make model` | the Murphi model of the merge protocol (outside CI; needs the Debian package rumur) |

The project needs the sign-off command `signoff`, OpenROAD, KLayout, Verilator and the ASAP7
platform of OpenROAD-flow-scripts. The synthesis, place-and-route, simulation and equivalence
tools and their versions are listed in [tools/README.rst](tools/README.rst). `build/` holds
every generated file and is never committed.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with its structure, sizes, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, formats, register map, resets and ordering
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [runs/](runs/): the runs table and a record of each run that decided something
- [model/README.rst](model/README.rst): the merge protocol model
