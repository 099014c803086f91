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

The design is **not signed off**. The lane passes its whole sign-off (SIGNOFF PASS). The top's
whole sign-off passes 24 checks and fails four, of which one (crossings) is mended in the
configuration since and three need work on the lane and the top's grid. The RTL is frozen at
commit bd77c55; later RTL changes need a reason from a report, a review or a failing test.
Figures come from the commits and runs named in the table, and every open item stands in
`signoff/pending` or in the list below. A clean build of commit 1aef08a in the landing test
(53 minutes) gave the same final netlists of both levels as the builds that were signed off.

| target | limit | measured | from |
|---|---|---|---|
| `LUMA_PER_CYCLE`, lane cells at synthesis | nearest 65,000 within 4 to 8 | 4; 95,404 cells, 34,383 registers | lane sign-off, commit 9b4363b |
| top cells at synthesis | about 30,000 | 46,839, 19,490 registers (lanes as black boxes) | top sign-off, commit 4189f9a |
| `ctu_cycles` x `luma_per_cycle` | at most 4,096 | 1,024 x 4 = 4,096 | both sign-off runs |
| `record_latency_cycles` | at most 12 | 10 | top sign-off |
| lane bench, top bench | every run passes | 12 of 12, 12 of 12 | both sign-off runs |
| coverage, lines and branches | at least 90% | lane 99.9% and 99.0%, top 98.4% and 97.0% | both sign-off runs |
| mutants, all and control logic | 85% of 30, 70% of 20 | lane 26 and 20 (pass); top 26 and 16 (pass; 25 in the whole run, before the bench of commit 04a61c4) | landing test of commit 1aef08a |
| lane start utilisation | 62% | 61.9% | `make lane-util` |
| lane placed setup WNS at SS | within 37 ps | -27.0 ps (-53.1 ps at the 1.41 GHz repair target) | lane flow, commit e24fef5 and later (`runs/lane_flow_lpc4.rst`) |
| lane whole sign-off | SIGNOFF PASS | PASS: setup +0.9 ps, hold +8.1 ps, skew 48.7 ps, 108.2 mW, IR 0.59% | `runs/signoff_tmc_lane.rst`, commit 9b4363b |
| lane port registers from the mean (R9) | 30 ps | 33.6 ps (inside sign-off's 36.8 ps; miss against R9) | same run |
| top whole sign-off | SIGNOFF PASS | FAIL: crossings, slack, gatesim, ir; mutants open | `runs/signoff_tmc_top.rst`, commit 4189f9a |
| top setup / hold, own paths | met | +12.5 ps / +10.5 ps; lane model's minimum period -2.9 ps (miss) | same run |
| top port registers from the mean (R9) | 30 ps | 20.5 ps | same run |
| top static IR drop | 2% | 5.5% VDD, 5.1% VSS (miss) | same run |
| top crossings | every crossing listed and built to its scheme | 8 of 8 items | `signoff --only crossings`, commit e350f2f |
| top placed setup WNS at SS | within 37 ps | +31.1 ps at the 1.41 GHz repair target | top flow, commit bd77c55 (`runs/top_closure.rst`) |
| top global route west of lane 1 (R14) | no overflow, M4 and M6 under 70% | M4 71.9% and M6 60.9% in the fullest column, 72 edges one track over the derated capacity (miss) | same run |
| SLVT share | at most 28% a level | lane 7.8%, top 17.9% | flow reports of both levels |
| 1.41 GHz, cells on failing paths | ECO may touch 3% | lane 390 (0.33%), top 0 | `make lane-timing-141 top-timing-141` |
| skew across the hierarchy (R10) | 120 ps | 82.3 ps at SS, 39.5 ps at FF | `make flat-timing` on the layouts of commit bd77c55 |
| flat setup / hold, func and shift | met | func -2.9 / +8.1 ps (setup miss, inside lane 3), shift +214.4 / +8.1 ps | same run |
| equivalence with the RTL | proved | synthesis and routed netlists of both levels | landing test of commit 1aef08a |
| scan shift | every chain | lane: 8 chains of 4,297 to 4,298 flops; top: 3 core chains of 6,432 to 6,433 flops, the ring chain of 192 and the 32 lane chains | same run |
| unknown control outputs after reset | none | none at either level | `make lane-xprop top-xprop` |
| merge protocol model | no error, no deadlock | passes, 28.4 million states | `make model` |

Open:

- The lane's internal setup margin. It meets 735.29 ps by 0.9 ps alone, but its timing model
  gives the top a minimum period 2.9 ps too long, and flat timing misses by the same 2.9 ps
  on the lane's own worst path (`eo_chroma_first` to `chroma_low`).
- The lanes' RTL assertions fire at time 0 in the top's gate-level runs from a random start,
  before the top's reset registers reach the lanes' reset inputs. No output is wrong.
- The top's static IR drop, 5.5% against 2%, at the lanes' centres.
- Branch `lane-margin` holds RTL changes for the first two (the late register replicated,
  shorter accumulator carries, assertions checked only after a sampled reset; lane internal
  setup +33.2 ps, sign-off setup +3.1 ps on a port path), and branch `top-grid` a denser top
  grid for the third (M7 pairs over the lane centres, M8 pairs on the lanes' pin rows, 20 um M9
  straps; `signoff --only power,ir` 1.73% on VDD and 1.70% on VSS, routed setup +5.8 ps).
  Neither has had a whole sign-off, so neither is on main.
- R9 at the lane (33.6 ps against 30 ps) and R14 (M4 at 71.9%).
- The 1.41 GHz ECO is not started. Its scope is small: 390 lane cells and no top cell on
  failing paths.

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
