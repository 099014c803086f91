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
681b16d change no design or flow file of the base revision. The RTL froze at commit bd77c55,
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

Open:

- R14: global route of the top leaves 70 gcell edges of the south strip west of lane 1 one
  track over the router's adjusted capacity, with free edges beside each, and detailed
  routing ends clean. The output bus of the merge crowds the port row, and the record chain
  runs beside the registers that face lane 0's pins. Holding the merge's output queue over its
  ports left 16 edges and met 70% on M4 and M6, but sign-off timing then missed setup by
  3.2 ps on lane 3's tile inputs, so it is not in the flow (`runs/top_columns.rst`).
- The top's core scan chains hold 6,433 flops against the lanes' 4,300, which sets the tester's
  shift time (integration notes, section Test).
- The 1.41 GHz revision by ECO is under way and not yet part of `make signoff`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing test: lock, design and benches, four-state runs, both levels to GDS with their equivalence, scan, utilisation, skew, SLVT and 1.41 GHz checks, early sign-off, coverage and mutants |
| `make bench` | both testbenches under the sign-off command |
| `make lane-final`, `make top-final` | one level from synthesis to GDS; each stage saves a database in `build/<level>/` |
| `make views` | the hand-off views: routed databases, GDS, netlists, SPEF, the lane's LEF and Liberty |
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
