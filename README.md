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

The design is **not signed off**. `make signoff` from a clean checkout of commit 4beae29
rebuilt both levels to GDS from an empty build folder. The lane's whole sign-off ended in
SIGNOFF PASS. The top's whole sign-off in that run was stopped by the machine's memory and was
run again alone on the same build, where 28 checks pass and slack fails on one hold path of
2.4 ps at FF. Of the own checks, flat timing misses func setup on the merged-record ready
input, as explained below. The RTL froze at commit bd77c55, and the changes since (commit
c4242af) each have their reason from a report. Every figure names its run and commit, and open
items stand in `signoff/pending` and in the list below. The landing test (`make ci`) of commit
2399947, whose design and flow build the same netlists as commit 4beae29, passed on this
machine in 51 minutes.

| target | limit | measured | from |
|---|---|---|---|
| `LUMA_PER_CYCLE`, lane cells at synthesis | nearest 65,000 within 4 to 8 | 4; 94,387 cells, 34,397 registers | lane whole run, commit 4beae29 |
| top cells at synthesis | about 30,000 | 47,031 by the sign-off's count (46,847 in the synthesis log), 19,490 registers, lanes as black boxes | top whole run, commit 4beae29 |
| `ctu_cycles` x `luma_per_cycle` | at most 4,096 | 1,024 x 4 = 4,096 | both whole runs |
| `record_latency_cycles` | at most 12 | 10 | top whole run |
| lane bench, top bench | every run passes | 12 of 12, 12 of 12 | both whole runs |
| coverage, lines and branches | at least 90% | lane 99.8% and 99.0%, top 98.4% and 97.1% | both whole runs |
| mutants, all and control logic | 85% of 30, 70% of 20 | lane 26 and 20; top 27 and 18 | both whole runs |
| lane whole sign-off | SIGNOFF PASS | PASS in about 34 minutes: setup +24.6 ps, hold +4.5 ps at FF, skew 41.3 ps, 110.3 mW, IR 0.59% | `runs/signoff_clean.rst`, commit 4beae29 |
| lane port registers from the mean (R9) | 30 ps | 21.6 ps at SS (26.3 ps in the shift mode) | same run |
| lane start utilisation | 62%, outline frozen | 61.8% in 277.56 x 158.76 um | lane flow, commit 4beae29 |
| top whole sign-off | SIGNOFF PASS | FAIL on one hold endpoint (-2.4 ps at FF), 28 checks pass, in 4,633 s | `runs/signoff_clean.rst`, commit 4beae29 |
| top setup / hold | met | setup +5.8 ps; hold -2.4 ps at FF on one endpoint (listed); lane model minimum period +28.3 ps | same run |
| top port registers from the mean (R9) | 30 ps | 29.8 ps at SS | same run |
| top static IR drop | 2% | 1.74% VDD, 1.70% VSS; with the lane 2.33% and 2.27% against 3% (`make ir-split`) | same run |
| top DRC, LVS, crossings, gate-level runs | clean, 8 crossings, every run | DRC and LVS clean, crossings 8 of 8, 24 of 24 gate-level runs from every start | same run |
| top global route west of lane 1 (R14) | no overflow, M4 and M6 under 70% | fullest column 83.9% of the adjusted M4 tracks, 73.6% of M6; 70 gcell edges one track over in the strip (`make top-columns`); detailed route clean | `runs/top_columns.rst`, commit 4beae29 |
| SLVT share | at most 28% a level | lane 12.4%, top 22.9% | flow reports, commit 4beae29 |
| skew across the hierarchy (R10), within a lane | 120 ps, 60 ps | 93.2 ps at SS, 48.5 ps at FF; lane 38.3 ps | `make signoff`, commit 4beae29 |
| flat setup / hold, func and shift | met | func -15.0 / +0.3 ps (setup miss, listed), shift +199.7 / +0.3 ps | same run |
| equivalence with the RTL, scan shift, four-state reset | proved, every chain, none unknown | pass at both levels (lane 8 chains of 4,299 to 4,300 flops) | same run |
| 1.41 GHz, cells on failing paths | ECO may touch 3% | lane 120 (0.1%), top 10 | `make lane-timing-141 top-timing-141` on that build |
| merge protocol model | no error, no deadlock | passes, 28.4 million states | `make model` |

Open:

- Top hold at FF, -2.4 ps from `core_rst_n` to the reset pipeline's first register, whose
  clock arrives 75 ps after the top's mean at FF on a deep branch of the tree. The flow read
  +3.3 ps there. A scripted ECO on the routed top (a delay cell on that one input) is next.
- Flat timing in the functional mode misses setup by 15.0 ps on `mrg_tready` to the merge's
  output register. The flat run counts the port's budget from a register near the mean of all
  157,000 registers, which arrives later than the top's own registers from which the top's
  sign-off counts it; the own script does not yet follow the top's reference.
- R14 is not met. West of lane 1 the fullest M4 and M6 columns of the south strip use 83.9%
  and 73.6% of their adjusted tracks, and 70 gcell edges overflow, because the merge sits under
  lane 0, up to 170 um from its output ports. Holding the merge's output queue over its ports
  gave 64.9%, 54.2% and 16 edges in a trial at global route, which is not yet in the flow.
- The top's core scan chains hold 6,433 flops against the lanes' 4,300, which sets the tester's
  shift time (integration notes, section Test).
- The 1.41 GHz ECO is not started; its scope is 120 lane cells and 10 top cells.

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
