Specification
=============

FLOATSTONE-TMC is the tile merge and filter decision collector of one encoder of an HEVC/VVC
transcoder. It sits between the four tile encoder cores of the encoder (north) and the
loop-filter and entropy stage (south). Each tile core sends the decisions and the
reconstructed and original samples of its tile column. The collector computes per-CTU SAO
edge and band statistics and ALF block classes, assembles one record per CTU, adds the
deblocking strengths across the three internal tile boundaries, and sends the records in frame
order and the statistics as whole packets. The ports, formats, arithmetic and register map are
given in the interface document. This document gives the structure, the sizes and the
budgets behind it.

The block is built in the ASAP7 kit and closed at 1.36 GHz at the slow corner (SS, 0.63 V,
100 C) with 5% on-chip variation. A second revision raises the clock to 1.41 GHz by an ECO on
the routed database.

Structure
---------

The block has two levels. The tile lane ``tmc_lane`` is hardened once and placed four times
(``u_lane0`` to ``u_lane3``, west to east), one under each tile core. The top ``tmc_top``
holds the lanes, the units that join them, and the register ring.

.. list-table:: Tile lane units
   :header-rows: 1

   * - unit
     - function
   * - ``lane_ingress``
     - skid buffers on both input streams, framing by ``tlast``, pairing of the two streams,
       header and position checks, malformed-CTU handling
   * - ``lane_dec``
     - decision parser, record body, tile-edge mode columns
   * - ``lane_classify``
     - the classification datapath: ``lane_window``, ``lane_sao_eo``, ``lane_sao_bo``,
       ``lane_alf`` and ``lane_stats``
   * - ``lane_window``
     - classification neighbourhoods: row -1 from the line buffer, rows inside the CTU from
       delay lines, the previous CTU's last columns from flops
   * - ``lane_sao_eo``, ``lane_sao_bo``
     - SAO edge statistics (4 classes, 4 categories, 3 components) and band statistics
       (32 bands, 3 components)
   * - ``lane_alf``
     - ALF class and transpose of each luma 4x4 block
   * - ``lane_stats``
     - double-buffered accumulators and the statistics packet
   * - ``lane_rec``
     - record queue of 16 CTUs and the record port
   * - ``lane_ctl``
     - lane registers on the register chain, status, error counters, clock-gate enables

.. list-table:: Top units
   :header-rows: 1

   * - unit
     - function
   * - ``top_ring``
     - ring node in ``ring_clk`` and the request and acknowledge crossing into ``core_clk``
   * - ``top_regs``
     - core registers and the head of the lanes' register chain
   * - ``top_bse``
     - cross-tile deblocking strengths of one boundary, three instances
   * - ``top_merge``
     - raster merge of the lanes' records with the cross-tile strengths added
   * - ``top_srq``
     - statistics reorder from four lane streams into one stream of whole packets
   * - ``top_rst``, ``top_cg``
     - reset pipelines, clock gates

.. list-table:: Memories
   :header-rows: 1

   * - level
     - instances
     - macro
     - use
   * - lane
     - ``u_lb0``, ``u_lb1``
     - ``fakeram_256x128``
     - above-row sample line, ping-pong by CTU row
   * - lane
     - ``u_edl``, ``u_edr``
     - ``fakeram_256x64``
     - left and right tile-edge mode columns
   * - lane
     - ``u_rq0``, ``u_rq1``
     - ``fakeram7_64x256``
     - CTU record queue, banked
   * - top
     - ``u_bsb0``, ``u_bsb1``
     - ``fakeram_256x64``
     - boundary result buffer
   * - top
     - ``u_srq0``, ``u_srq1``
     - ``fakeram7_256x256``
     - statistics reorder queue

With 6 SRAMs in each lane and 4 in the top, the block holds 28 SRAMs.

Sizes
-----

Throughput
~~~~~~~~~~

A 64x64 CTU holds 4,096 luma and 2,048 chroma samples. A lane classifies ``LUMA_PER_CYCLE``
luma samples and half as many chroma samples a cycle, so a CTU takes
``4096 / LUMA_PER_CYCLE`` cycles: 1,024 at the chosen value of 4. A sample beat carries 8 luma
and 4 chroma samples, so the lane takes one beat every two cycles.

The value was chosen from the first synthesis. At 8 the lane came to 116,589 cells with its
clock gates, above the 65,000 planned and the roughly 110,000 that one sign-off level fits.
At 4, with each statistics accumulator sized to its largest sum, the classification datapath
fell from about 138,700 to about 92,300 cells in a scratch synthesis, and the CTU time is
still the 4,096 cycles that the encoder allows (``runs/``).

Cell counts
~~~~~~~~~~~

The plan's cell counts were estimates made before any RTL existed. The table gives what
synthesis measures at ``LUMA_PER_CYCLE`` = 4, with clock gates and before scan and layout.

.. list-table::
   :header-rows: 1

   * - level
     - planned
     - synthesized
     - registers
   * - lane (one of four)
     - 65,000
     - 94,393
     - 34,397
   * - top, its own cells
     - 30,000
     - 46,847
     - 19,490

The lane holds about 34,000 registers, because the SAO and ALF statistics of one CTU are
accumulated while the previous CTU's totals wait in a shadow copy for the statistics port, and
each of the 144 SAO entries has a 32-bit sum and a 16-bit count in both copies. The top holds
three stages of registers on every bit of the four tile streams (about 6,200 flops), the
landing buffers of the merge and the link stages along the south strip. Both counts lie under
the sign-off bars of twice the estimate (130,000 and 60,000 cells) and under the 110,000 cells
that one sign-off level fits, and nothing was added or removed to meet the estimates.

The decision stream of a CTU is at most 257 beats (a header and 256 units), so it never
limits the lane.

Record path
~~~~~~~~~~~

A record is 8 words of 256 bits. The lane's record queue holds 16 records (128 words) in two
banks of 64 words, so one word can be written and one read in each cycle. A record crosses the
south strip in 8 cycles, so the merge can move one record every 8 cycles and 16 records in
128 cycles, well inside the 1,024 cycles of a CTU. Four lanes produce four records every 1,024
cycles, a load of 32 of 1,024 cycles on the record chain.

The record latency budget (12 cycles from completion to the first merged beat, without
contention) is spent as follows for the farthest lane.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - queue read
     - 1
   * - lane output register
     - 1
   * - record chain along the south strip, one stage about every 300 um
     - 3
   * - landing buffer
     - 1
   * - beat assembly and cross-tile strength insertion
     - 2
   * - output register
     - 1
   * - total
     - 9

At a tile switch the grant must first reach the next lane. The merge hands it to lanes 2 and 3
when word 4 of the previous lane's last record of the row lands, so that it travels east while
the last words of that record are still on the chain, and their first record leaves 10 cycles
after the cycle that follows the previous record's last beat. An earlier hand-over would reach
a chain stage before it has taken word 7. The grant to lane 1 waits for word 7, because lane 1's
first word would otherwise reach the chain before its select turns, so that switch takes 11
cycles, the largest figure of any record.

Statistics path
~~~~~~~~~~~~~~~

A statistics packet is 35 words of 256 bits: one header word, 27 words of SAO sums and counts
(144 entries of 48 bits) and 7 words of ALF classes (256 blocks of 7 bits). The lane sends it
in 32-bit beats, 280 a packet, so the lane's statistics link is busy 280 of every 1,024 cycles.
The top's queue holds 512 words; four packets that arrive together take 140 words. Frame order
across tiles would need three tile rows of packets (48 packets, 1,680 words), more than three
times the queue, so packets of different tiles leave in order of completion.

Line buffer
~~~~~~~~~~~

Row -1 of a CTU needs the last luma row and the last chroma rows of the CTU row above, for a
tile up to 1,024 luma samples wide: 1,024 luma and 2 x 512 chroma samples of 10 bits, that is
20,480 bits. One ``fakeram_256x128`` holds 32,768 bits, so each of the two SRAMs holds one CTU
row, and they alternate by CTU row.

Edge columns
~~~~~~~~~~~~

A tile-edge entry is 82 bits of unit mode fields, stored as two 64-bit words. A column of 16
entries takes 32 words, so each 256-word SRAM holds 8 CTU rows of columns for the cross-tile
engine.

Floorplan
---------

The collector sits between the tile encoder cores to the north and the loop-filter and entropy
stage to the south, in a 6:1 rectangle. The four lanes stand in a row along the long axis, each
under its tile core, with their stream inputs on their north edges in tile order. The merged
outputs leave on the south edge and the ring ports on the west edge.

Lane
~~~~

The lane's core is sized from its synthesis with scan flops at the starting utilisation of 62%:
19,383 um2 of cells and 7,326 um2 of SRAMs need 42,700 um2. The height follows from the top,
because the top keeps 6:1 around four lanes, a north strip of 8.64 um and a south strip of at
least 54 um. A lane 277.56 um wide and 158.76 um tall meets both.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 277.56 x 158.76 um
   * - core
     - 275.40 x 156.60 um (5,100 sites, 580 rows), margins 1.08 um
   * - starting utilisation
     - 61.9%
   * - line buffers ``u_lb0``, ``u_lb1``
     - west and east edges, upper half, pins facing inward
   * - edge columns ``u_edl``, ``u_edr``
     - south-west and south-east corners, beside the edge ports
   * - record queue ``u_rq0``, ``u_rq1``
     - centre of the south edge, beside the record port
   * - power
     - M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, pins on M6
   * - routing
     - M1 to M6

The stream inputs are spread over the north edge, the decision stream over the west half and
the sample stream over the east half, so that the top's skid registers above them do not crowd
one spot. The two ready outputs stand at the centre of the north edge with ``core_rst_n``
between them, because the reset drops both readies through logic alone in its first cycle and
that path has only the part of the period that the port budgets leave. The register chain's
input and output pins stand side by side on the south edge, so that the chain's output register
sits at its pin. ``core_clk`` enters at the centre of the south edge.

Top
~~~

The die is sized around the four lanes at 6:1, with lane channels of 10.8 um. The west block
takes the width that the 6:1 ratio leaves over.

.. list-table::
   :header-rows: 1

   * - region
     - size
     - contents
   * - die
     - 1,341.36 x 223.56 um
     -
   * - west block
     - 196.56 um wide
     - ring node and registers, reset pipeline, statistics queue SRAMs ``u_srq0`` and
       ``u_srq1``, boundary result SRAMs ``u_bsb0`` and ``u_bsb1``
   * - north strip
     - 8.64 um
     - skid registers of the tile streams, three a bit
   * - lanes
     - 277.56 x 158.76 um each, 10.8 um apart
     - ``u_lane0`` to ``u_lane3``
   * - south strip
     - 54 um
     - record chain stages, statistics links, the three boundary engines, register chain
       returns

About 840 long nets run west under lane 0. At 40.5 um the south strip left the fullest gcell
columns west of lane 1 at 98% of M4 and 87% of M6; at 54 um they came to 69% and 54%
(``runs/``). The top routes on M1 to M7. M7 is the only signal layer that crosses a lane.

Power grid
~~~~~~~~~~

Each lane has M1 and M2 rails and M5 and M6 straps, and its supply pins are the M6 straps. The
top builds the rest of the grid from the lanes' needs.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - placed
   * - M7
     - VSS and VDD pairs, 0.544 um wide and 0.16 um apart, every 10.68 um
     - a pair over each lane's centre column, within 0.11 um of all four (27 pitches per lane
       step)
   * - M8
     - VSS and VDD pairs, 1.6 um wide and 1.08 um apart, every 5.4 um
     - centred on each pair of the lanes' VSS and VDD pin rows
   * - M9
     - columns of seven 2 um straps at a 3.2 um pitch (21.2 um across), VSS and VDD columns
       25 um apart
     - under the bump columns, 50 um apart for each rail, with 16 um pads

The top joins each lane's M6 pins from M7. A lane draws most of its current near its centre,
so the M7 pairs stand there, and M8 follows the lanes' pin rows so that every pin row has an
M8 strap of its rail within 1.2 um. The first top grid had M7 pairs 10.8 um apart with
0.544 um between the rails, M8 straps of 1.6 um every 12.96 um and M9 straps of 1.6 um. Its
static drop at the lanes' centres was 5.5% on VDD and 5.1% on VSS. A trial of this grid with
solid 20 um M9 straps came to 1.7% on both (run record *Top power grid* in ``runs/``), but the
kit allows M9 at most 2 um wide, so each column is split into seven straps. The static drop is shared between the
levels, 1% in a lane and 2% at the top, against 3% a rail. Each SRAM is budgeted at 6 mW.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 0.73529 ns (1.36 GHz), 0.70922 ns (1.41 GHz) after the ECO
     - lanes and the top's datapath
   * - ``ring_clk``
     - 10 ns (100 MHz), asynchronous to ``core_clk``
     - register ring node

Setup uncertainty is 3% of the period (22.1 ps at 1.36 GHz) and hold uncertainty 8 ps. The only
crossing between the two clocks is the ring node's request and acknowledge handshake, whose
data are held stable while the synchronised control bit moves. The crossing paths are bounded
by a maximum delay of 0.7 ns, less than one ``core_clk`` period.

In scan shift both clocks run at 100 MHz and ``scan_en`` is timed as an input with half of the
period.

Clock gates are kit ICG cells behind one wrapper, with the test enable on ``scan_en``. They
gate the lanes' classification datapath while no sample beat is in flight, the accumulator
banks between packets, and the top's units while idle.

Clock tree
~~~~~~~~~~

``core_clk`` enters at the centre of the south edge. Inside a lane the skew budget is 60 ps.
Across the hierarchy it is 120 ps. The top's trunk drives each lane's clock pin earlier than
the top's own registers by the lane's insertion delay, taken from the lane's timing model, so
that lane and top registers are clocked together. Registers on port paths stay within 30 ps
of their clock's mean arrival at every corner, at each level.

Timing budgets
--------------

Port budgets are shares of the period spent outside the block, counted from the mean clock
arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - outside
     - inside at 1.36 GHz
   * - ``tile<k>_*``
     - 40% (294 ps)
     - 441 ps
   * - ``mrg_*``, ``sts_*``
     - 45% (331 ps)
     - 404 ps
   * - ring ports
     - 50% of 10 ns
     - 5 ns
   * - every other port
     - 50%
     - 368 ps

Every input lands in a register and every output leaves from one, so the inside share holds
one register's clock-to-output or setup and the wire to the port.

Resets
------

Both resets are active low and synchronous to their own clock. ``core_rst_n`` reaches each lane
through a registered copy made in the top, so that it meets timing along the whole outline.
Each reset is also synchronised into the other domain to clear that domain's half of the ring
handshake. The minimum lengths (64 ``core_clk`` cycles for ``core_rst_n``, 4 ``ring_clk``
cycles for ``ring_rst_n``) cover the synchronisers and the reset pipelines.

Test
----

Every flop is a scan flop. Each lane has 8 chains with their ports on the lane's north edge.
The top has 3 chains for its ``core_clk`` registers and one for its ``ring_clk`` registers.
Chains are balanced inside each domain and stitched by placement. SRAM enables are held off
while ``scan_en`` is high.

Clock raise by ECO
------------------

The 1.36 GHz revision tapes out first and stays buildable exactly as signed off. The 1.41 GHz
revision (``core_clk`` at 0.70922 ns) is made from its routed databases by scripted ECO rounds,
each a script on the routed database of one level that saves a database of its own.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - frozen
     - RTL and function, floorplan, pins, macros, power grid and clock tree; no clock cell is
       added, moved or resized
   * - allowed
     - resizing, threshold-voltage swaps and buffer insertion
   * - placement
     - a cell moves at most 5 um from its place in the base database
   * - scope
     - over all rounds at most 3% of a level's standard cells are touched (added, removed,
       resized or moved), counted against the standard cells of the signed-off base database
       of that level; the lane's base has 125,179 standard cells and the top's 101,944 (taps,
       fill and decap excluded), so at most 3,755 lane cells and 3,058 top cells may be touched
   * - proof
     - each round's netlist is proved equivalent to the frozen RTL

The base revision is placed, clocked and routed against 0.70922 ns as the flow's repair target
(a setup uncertainty of 48.17 ps at 0.73529 ns), so that the rounds start close. The lane's
rounds go first, then the top's against the lanes' 1.41 GHz views. The 1.41 GHz sign-off has
its own configuration per level with the base limits except the clock (0.70922 ns, uncertainty
8 ps for hold and 21.3 ps for setup) and the port budgets at the same shares of the period.

Each round is a flow stage on the round before it, the first on the base's final database, and
repairs against the base's functional constraints with ``core_period`` at 709.22 ps and the
setup uncertainty at 3% of it. Its sign-off compares the last round with the base's layout and
keeps its ports, pins, pin order, outline and clock tree, and allows in the logic only sizes,
buffers and threshold swaps. The cells touched are counted there as added plus removed plus
resized plus moved, which counts a cell both resized and moved twice, and the project's own
check counts each such cell once. No clock cell and no register is changed by a round, so the
clock tree and its sinks stay as signed off.

Boundary filter control
-----------------------

H.265 and H.266 let a picture turn off in-loop filtering across tile boundaries
(``loop_filter_across_tiles_enabled_flag``, ``pps_loop_filter_across_tiles_enabled_flag``).
The deblocking filter then has no edge on that boundary, so its strength is 0. Release 1.1
adds the register ``TOP_CFG`` (0x0104) to the 1.41 GHz revision only. Its bit k enables the
cross-tile strengths of the boundary between tiles k and k+1. The 1.36 GHz revision and the
lanes are not reopened.

The bits reach the merge through a local copy (``u_merge.filter_across_q``) that loads every
cycle, so the wire from the register file has a whole cycle from register to register and
nothing else on it. The copy was planned for a register file in the west block, about a
millimetre from the merge. In the 1.41 GHz layout the placer had put the register file and the
ring's core half in the south strip under lane 0, about 45 um east of the merge, so the copy
costs one cycle of write latency and no margin is needed for the wire. The merge applies the copy where it already takes
a record's strengths from the boundary buffer: on ``bs_done`` it loads ``cross_bs`` with the
buffer's strengths when the boundary in front of the record is enabled, and with 0 when it is
not. The engines still compute every boundary, and the merge still waits for them, so order,
credits, latency, throughput and the edge-column traffic are those of the 1.41 GHz revision. With
``TOP_CFG`` at 0x7 every output is that of the 1.41 GHz revision.

A write that executes in core cycle t is in ``TOP_CFG`` from t+1 and in the copy from t+2. A
record takes the setting of the cycle in which the merge loads its strengths. Both registers are
reset by ``core_rst_n`` through the same stage of the reset pipeline (``regs_rst_n`` and
``merge_rst_n`` are copies of one register), so they enter and leave reset in the same cycle.

Implementation
~~~~~~~~~~~~~~

The change is one patch to the RTL and the testbench (``eco/boundary_control.patch``), which
make applies to a copy in ``build/boundary/src``. The released sources are unchanged, so make
still builds both release 1.0 revisions with their netlists and layouts. The patched top is
synthesized as the base is, and is the reference of the revision's equivalence checks.

Two rounds run on the routed database of the top's last 1.41 GHz round (``eco_141_2``). The
functional round (``eco_boundary_1``) adds the new logic without moving, resizing or removing a
cell of its start layout. Copying the changed registers' whole fan-in cones from the patched
synthesis would replace the boundary buffer's read multiplexers in front of ``cross_bs`` and
remove their cells, so the round keeps every start net whose function is unchanged and adds
only the difference at the D pins of the changed registers.

.. list-table::
   :header-rows: 1

   * - registers
     - change
     - new logic
   * - ``u_regs.filter_across[2:0]``
     - new, reset to 1, written at 0x0104
     - 16-bit address decode, write and read qualifiers, one AO221 per bit
   * - ``u_merge.filter_across_q[2:0]``
     - new, reset to 1, loads every cycle
     - one NAND2 per bit, beside the merge
   * - ``u_merge.cross_bs[63:0]``
     - cleared on ``bs_done`` for a boundary that is not filtered
     - lane select from ``read_slot`` and ``slot_lane``, one AND2 per bit
   * - ``u_regs.cmd_rdata[2:0]``, ``u_regs.cmd_status[1]``
     - read data and status 0 at 0x0104
     - one AO21 per data bit, one AND2

The new registers are scan flops clocked from ungated ``core_clk`` leaves of existing
registers beside them (``clknet_leaf_83_core_clk`` in the west block, ``clknet_leaf_35_core_clk``
at the merge). The round checks that each leaf reaches ``core_clk`` through buffers alone,
since a leaf behind a clock gate would load the new registers only when that gate's enable is
set. Each new register is stitched into the top core chain just ahead of the chained register
nearest to it, which makes chains 32 and 33 three registers longer (6,435 and 6,436).
Only the new nets are open to repair: every start cell and net is marked to be kept, so the
router may size the new cells and buffer the new nets alone. The round adds 122 cells.

The change also moves the register from which sign-off counts the port budgets, the one nearest
the mean clock arrival, by about 1 ps, and the narrowest tile input paths of ``eco_141_2`` had
+0.5 ps. Before it marks the start cells, the round therefore swaps buffers on input paths to
SLVT until each has 12 ps of setup in the router's view with input budgets 8 ps tighter than
sign-off's, and keeps 16 ps of hold. It swaps 379 buffers, which change only their threshold, so
no start cell moves and no wire changes.

The spare-cell round (``eco_spares_1``) follows it and adds spare islands; it is described
below.

Both rounds are signed off together by ``signoff/tmc_top_141_boundary.toml``, with the 1.41 GHz
top's limits unchanged and a ``[frozen]`` table against ``eco_141_2``: ports, pins, pin order,
outline and placement are kept, and the clock tree except the clock pins of the six new
registers and of the spare flops. Its goals hold the rounds to the counts above: 680 cells
added (122 and 558), 379 resized, none removed or moved.

Spare cells
-----------

The top of the boundary filter revision carries islands of spare cells, so that a later fix
can be made by a metal-only change. The spares are added by their own round, ``eco_spares_1``,
on the routed database of the functional round ``eco_boundary_1``. The round places each cell
in a free site, moves no cell of its start layout, ties every spare input, leaves every spare
output open and marks the spares and their tie nets ``dont_touch``. The lanes have no spares in this revision (integration
notes, section Spare cells).

Mix
~~~

Each island has nine cells in RVT, the flavour of most of the top's logic. They idle for the
life of the part, so leakage matters more than speed, and they add nothing to the SLVT share.

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - inputs held by
     - use
   * - ``spare_<island>_tiehi``
     - ``TIEHIx1``
     -
     - logic 1 for the NAND and for a change
   * - ``spare_<island>_tielo``
     - ``TIELOx1``
     -
     - logic 0 for every other input and for a change
   * - ``spare_<island>_inv0``, ``_inv1``
     - ``INVx1``
     - tie low
     - inversion, or the complement of a multiplexer select
   * - ``spare_<island>_nand2``
     - ``NAND2x1``
     - tie high
     - AND or OR with the inverters, or an inverter
   * - ``spare_<island>_nor2``
     - ``NOR2x1``
     - tie low
     - OR or AND with the inverters
   * - ``spare_<island>_buf``
     - ``BUFx2``
     - tie low
     - repeater on a longer change
   * - ``spare_<island>_ao22``
     - ``AO22x1``
     - tie low
     - 2:1 multiplexer, with an inverter on its select
   * - ``spare_<island>_flop``
     - ``SDFHx1``
     - tie low, clock included
     - register, with the inverted output ``QN`` only

One island can therefore make a new two-input gate in either polarity, a 2:1 multiplexer or a
register, and can drive a longer wire. The flop's clock pin is tied low with its other inputs,
because a floating clock pin can toggle the flop and draws current through a half-open input
stage. Its ``SI`` is tied too and its ``QN`` is open, so the spare flops stay off the scan
chains and the shift time is unchanged.

Places
~~~~~~

Every part of the top's standard-cell area must have a whole island within 50 um, counted as x
plus y because a change is routed along x and y, to the farthest cell of that island. The
area is the set of standard-cell rows, which the tap step cut round every macro and its halo.
The channels between the lanes hold no rows and need no island. The places are planned with a
reach of 47 um, because in the fullest rows the nearest free site can lie 3.4 um from a place.

Along a strip of height h, an island at mid-height reaches 47 - h/2 along the strip at the
strip's edges, so islands stand at most twice that apart. The west block above the south strip
has SRAMs in it, so it is covered by a lattice of diamonds instead. Its columns stand 45 um
apart, the first 22.5 um in from the block's west edge, and its points stand 90 um apart in a
column, offset by 45 um in every other column, the first 22.5 um below the core's top edge.
The diamonds of radius 45 um then tile the block. A lattice point is kept where its diamond
reaches rows that the strip lines leave out, and is moved onto the nearest row. The pitch lies
2 um under the planned reach to leave room for those moves, which reach 23 um for a point
beyond the core's edge, and the reach check below confirms the result.

.. list-table::
   :header-rows: 1

   * - region
     - rows
     - islands
     - places
   * - south strip
     - 1.08 to 54.00 um (52.92 um), the whole core width of 1,339.2 um
     - 33, five of them under the west block
     - a line at 27.54 um, 40.58 um apart (at most 2 x (47 - 26.46) = 41.08 um)
   * - north strip
     - 214.92 to 222.48 um (7.56 um), 1,143.4 um from lane 0's halo to the east edge
     - 14
     - a line at 218.70 um, 81.67 um apart (at most 2 x (47 - 3.78) = 86.44 um)
   * - west block above the south strip
     - the ring strip, the channel between the SRAM columns, the area east of the SRAMs and
       the rows between the SRAMs and the south strip
     - 15
     - the lattice points that reach rows outside the lines' reach
   * - channels between the lanes
     - none
     - 0
     -

This gives 62 islands and 558 cells, 0.54% of the 102,445 standard cells of the start layout
``eco_boundary_1`` (434 cells, 0.42%, without the tie cells).

The round stops if a row is left out of reach, and ``make top-spares`` checks the same on the
round's DEF, together with exactly 62 islands, each with the mix above. Both test the two long
edges of every row exactly, by the stretch of the edge that each island reaches, because the
distance to a cell is largest at one of a row's edges. On the round's layout the farthest point
of a row lies 48.22 um from an island.

Checks
~~~~~~

The project's equivalence copy leaves out a scan flop whose output drives nothing, so the spare
round's netlist is proved against the patched RTL as the functional round's is. The spare flops
are on no chain, so the scan shift check sees the chains of the functional round. The
revision's sign-off compares the spare round with ``eco_141_2``, and its clock tree item counts
each spare flop as an added register, so the ``[frozen]`` table excepts ``spare*`` with the new
registers of the functional round. OpenSTA's ``check_setup`` lists the 62 spare flops as
registers without a clock, because their clock pins are on tie cells, and sign-off's
constrained check passes with them.

Using a spare
~~~~~~~~~~~~~

A fix by metal alone places, moves and resizes nothing, so the base layers and the fill stay as
they are. You write it as a round on the routed database, as the other rounds are written:

1. Take the island nearest to the logic from the check's report, which lists each island's
   centre, and find its cells as ``spare_<island>_<role>``.
2. Open an incremental route (``global_route -start_incremental``).
3. Clear ``dont_touch`` on the spare and on its tie net (``spare_<island>_zero`` or ``_one``),
   because the database refuses to change a connection of a ``dont_touch`` instance
   (ODB-0370).
4. Disconnect the inputs that you use from the tie net, connect them and the output to the
   logic, and leave the unused inputs on the tie.
5. Mark the spare ``dont_touch`` again, take the wires off every changed net
   (``odb::dbWire_destroy``), close the incremental route and route in detail.

A spare flop needs its clock pin moved from the tie to the leaf net of the nearest
``core_clk`` buffer, which adds a sink to the frozen clock tree. Time that register against the
tree's skew budget. Where the register must be scanned, connect ``SE`` to ``scan_en`` and put
``SI`` and ``QN`` into a chain in the same change, and note the longer chain.

A later round that clears the keep marks for repair (``eco_clear_marks``) must mark every
``spare_*`` instance and its tie nets again before it repairs.
