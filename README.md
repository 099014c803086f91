# FLOATSTONE-TMC

FLOATSTONE-TMC is the tile merge and filter decision collector of one encoder of an HEVC/VVC
transcoder, in the ASAP7 kit. Four tile lanes, one under each tile encoder core, compute SAO
edge and band statistics and ALF block classes per CTU and assemble the CTU records. The top
adds the deblocking strengths across the three internal tile boundaries, merges the records
into frame order and sends the statistics as whole packets. The block is built at 1.36 GHz at
the slow corner (SS, 0.63 V, 100 C, 5% OCV) and is to be raised to 1.41 GHz by ECO.

![Placed tile lane](doc/images/tmc_lane.png)

The picture shows the placed tile lane: the line-buffer and edge-column SRAMs on the west and
east sides with their pins facing inward, the record queue at the centre of the south edge.

## Status

The design is **not signed off**. Both levels are implemented at full size from the committed
RTL and flow; the figures below say how far each has come and which commit and run they are
from. Every open item stands in `signoff/pending`.

| target | limit | measured | from |
|---|---|---|---|
| lane cells (synthesis, with clock gates) | about 65,000; sign-off fits about 110,000 | 116,589 | lane synthesis on the tree of commit 2151e25 |
| lane placed setup WNS at SS, 5% OCV | within 37 ps of the period | -73.8 ps | lane flow on the working tree after commit e04b986 (`runs/`) |
| lane routed | no router violation | 0 violations, 153,323 cells, setup WNS -74.9 ps, hold WNS +11.6 ps | same run |
| lane bench | every run passes | 13 of 15 items (2 runs fail) | `signoff --only lock,design,bench`, same tree |
| top bench | every run passes | 12 of 15 items (3 runs fail) | same |
| `ctu_cycles` x `luma_per_cycle` | at most 4,096 | 1,024 x 4 = 4,096 | both benches, `LUMA_PER_CYCLE` = 4 |
| `record_latency_cycles` | at most 12 | 9 to 11 for records without cross-tile strengths, about 90 with them | top bench latency run |
| top placed and routed | 1.36 GHz, no overflow | not reached: pin placement stops (PPL-0111) | `make top-route` |
| merge protocol model | no error, no deadlock | passes, 28.4 million states | `make model` |

Open, besides the rows above: scan-shift simulation, coverage and mutants, equivalence,
flat timing, clock trees against the skew budgets, IR drop, the full sign-off of both levels,
and the 1.41 GHz ECO. The lane datapath now takes 4 luma samples a cycle
(`runs/lane_luma_per_cycle.rst`); the lane and top layout figures above are still those of the
datapath at 8 and are being redone.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing test: lock, design, benches and mutants at both levels, the flow through detailed routing, early sign-off, floorplan targets and equivalence |
| `make bench` | both testbenches under the sign-off command |
| `make lane-final`, `make top-final` | one level from synthesis to GDS; each stage saves a database in `build/<level>/` |
| `make views` | the hand-off views: routed databases, GDS, netlists, SPEF, the lane's LEF and Liberty |
| `make signoff` | every level from a clean build to GDS, then the full sign-off of the lane and the top |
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
