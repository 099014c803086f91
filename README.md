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

The design is **not signed off**, and the RTL is not frozen. The lane is routed and passes
sign-off's timing, clock, electrical, placement, grid, routing and LVS checks; the top is routed
but misses setup. Figures are from the commits and runs named in the table; every open item
stands in `signoff/pending` or in the list below.

| target | limit | measured | from |
|---|---|---|---|
| `LUMA_PER_CYCLE`, lane cells at synthesis | nearest 65,000 within 4 to 8 | 4; 95,410 cells, 34,383 registers | `make lane-synth`, commit 6a840a2 |
| top cells at synthesis | about 30,000 | 41,764, 16,982 registers (lanes as black boxes) | `make top-synth`, commit 857202a |
| `ctu_cycles` x `luma_per_cycle` | at most 4,096 | 1,024 x 4 = 4,096 | both benches, commit 6a840a2 |
| `record_latency_cycles` | at most 12 | 10 | top bench latency run, commit 6a840a2 |
| lane bench, top bench | every run passes | 12 of 12, 12 of 12 | `make bench`, commit 6a840a2 |
| coverage, lines and branches | at least 90% | lane 99.9% and 98.9%, top 98.1% and 96.7% | `signoff --only coverage` on the tree after commit 29aeb33 |
| mutants, all and control logic | 26 of 30, 14 of 20 | lane 26 and 20 (pass); top 23 and passing control (miss) | `signoff --only mutants`, `runs/top_mutants.rst` |
| lane start utilisation | 62% | 61.9% | `make lane-util` |
| lane placed setup WNS at SS | within 37 ps | -53.1 ps at the 1.41 GHz repair target | lane flow, commit e24fef5 (`runs/lane_flow_lpc4.rst`) |
| lane routed setup / hold (sign-off) | met | +0.9 ps / +8.1 ps, 0 router violations | `signoff --only slack,...` on the lane of commit e24fef5 |
| lane skew / port registers from mean (R9) | 60 ps / 30 ps | 48.7 ps / 33.6 ps (miss) | same run |
| top placed setup WNS at SS | within 37 ps | +5.6 ps at the repair target | top flow, commit 857202a (`runs/top_route_first.rst`) |
| top routed setup / hold | met | -165.0 ps / +0.7 ps, 0 router violations | same run, the flow's extracted timing |
| top global route west of lane 1 (R14) | no overflow, M4 and M6 under 70% | M4 73.3% and M6 58.0% in the fullest column | same run |
| SLVT share | at most 28% a level | lane 7.8%, top 17.3% | `make slvt-lane`, top flow report |
| 1.41 GHz, cells on failing paths | ECO may touch 3% | lane 390 (0.33%); top 12,897 (13.8%, miss) | `make lane-timing-141 top-timing-141` in the landing test of commit 6a840a2 |
| skew across the hierarchy | 120 ps | 94.6 ps at SS, 69.6 ps at FF | `make flat-timing`, landing test of commit 6a840a2 |
| flat setup / hold, func and shift | met | func -165.0 / -10.6 ps, shift -175.4 / -458.3 ps (miss) | same run |
| equivalence with the RTL | proved | synthesis and routed netlists of both levels | `make lane-equiv-synth lane-equiv top-equiv-synth top-equiv`, same run |
| scan shift | every chain | lane: 8 chains of 4,297 to 4,298 flops; top: its 4 chains and the 32 lane chains | `make lane-scan top-scan`, same run |
| unknown control outputs after reset | none | none at either level | `make lane-xprop top-xprop` |
| merge protocol model | no error, no deadlock | passes, 28.4 million states | `make checks`, `make own-checks`, `make own-bad` | equivalence, scan-shift and four-state checks; the own physical checks and flat timing; the own checks on their bad inputs |
| `make lane-picture`, `make top-picture` | the layout pictures in `doc/images/` |
| `make model` |

Open:

- Top setup at 1.36 GHz (-165 ps routed). The worst paths run into the statistics queue's SRAM
  write data, behind about 15 hold buffers on a late SRAM clock, then through the merge's beat
  logic and the statistics links. The statistics queue's ready is combinational through about
  220 ps of logic, which the RTL must register, and the output queues' read index now selects
  the port data through a mux, which the synthesis estimate already misses by 123 ps.
- Flat timing misses hold by 10.6 ps at FF in the functional mode, and by 458 ps in the shift
  mode, where ``scan_en`` reaches the core registers; the flow repairs hold only in the
  functional mode.
- The whole sign-off of both levels. A whole run of the lane was stopped by the machine's
  memory after its first 14 groups had passed (lock, size, placement, design, bench, grid,
  coverage, macros, crossings, equiv, parasitics, electrical, slack, corners, LVS) and one had
  failed (structure, on reserved port bits; they are now listed as allowed, and the check
  passes alone). The top's has not been run.
- Lane port register 33.6 ps from the mean clock arrival against 30 ps (R9).
- Top mutants 23 of 30 over all modules; the survivors need better tests.
- The 1.41 GHz ECO: the top has three times the cells on failing paths that the ECO may touch.
- RTL freeze is not declared.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing test: lock, design and benches, four-state runs, both levels to GDS with their equivalence, scan, utilisation, skew, SLVT and 1.41 GHz checks, early sign-off, coverage and mutants |
| `make bench` | both testbenches under the sign-off command |
| `make lane-final`, `make top-final` | one level from synthesis to GDS; each stage saves a database in `build/<level>/` |
| `make views` | the hand-off views: routed databases, GDS, netlists, SPEF, the lane's LEF and Liberty |
| `make signoff` | every level from a clean build to GDS, then the full sign-off of the lane and the top |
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
