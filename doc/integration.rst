Integration notes
=================

This page is for the chip team that places FLOATSTONE-TMC between the four tile encoder cores
and the loop-filter and entropy stage. The ports and protocols are in the interface document,
and the structure and budgets in the specification.

Placement in the chip
---------------------

The block is a 6:1 rectangle whose width is fixed by its neighbours. Its north edge faces the
tile encoder cores: the decision and sample ports of tile k and the scan ports of lane k lie
above lane k, in tile order from west to east. The merged-record and statistics ports are on
the south edge of the west block. The ring ports, the ring clock and the top's own scan ports
are on the west edge. ``core_clk`` and ``core_rst_n`` enter at the centre of the south edge.

Signals route inside the block on M1 to M7. M8 and M9 carry only the supply straps, and the
chip's bumps land on them at a 50 um pitch.

Lane abstract and pins
----------------------

Inside the top each lane is a hard macro, ``tmc_lane``, 277.56 x 158.76 um. Its LEF holds the
outline, 1,192 signal pins on M5 and the ``VDD`` and ``VSS`` pins on its M6 straps, and blocks
M1 to M6 over the whole outline, so that the top crosses a lane on M7 alone. The tile stream
inputs, the two ready outputs and the lane's scan ports are on the north edge, the decision
stream over the west half and the sample stream over the east half. The record chain's input
and output, the edge columns' ports and ``core_clk`` are on the south edge. Every input of the
lane lands in a register and every output leaves from one.

The lane's Liberty files give one timing model for each corner (slow, typical, fast). Each was
written in an OpenROAD session of its own, with that corner's cells alone and from constraints
without a driving cell, so that the fast model carries the fast clock-to-output and the clock
pin's arcs do not hold a driver's delay. The arcs count from the lane's ``core_clk`` pin and so
include the lane's clock insertion.

Supply and IR drop
------------------

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V nominal (0.63 V at the slow corner).
Its grid ends on M9 in columns of seven 2 um straps, one column of each rail every 50 um, and
the chip's bumps land on them with 16 um pads. The static drop is shared between the levels:
1% in a lane and 2% at the top, against 3% for each rail. The whole sign-off runs of the present
layouts measured 0.57% in the lane alone (``tmc_lane``, commit d473063) and 1.73% on ``VDD``
and 1.68% on ``VSS`` at the top with the bumps as the sources (``tmc_top``, commit 350f504).
``make ir-split`` adds the top's drop at each lane's supply pins to the lane's own: 2.29% on
``VDD`` and 2.24% on ``VSS``, under the 3%. The top's sign-off power analysis, at its typical
corner and over its workload, gave 512 mW, 477 mW of it in the macros (the four lanes and the
top's SRAMs). In the 1.41 GHz revision the whole sign-off runs measured 0.57% in the lane
(``tmc_lane_141``, commit ef463a4) and 1.77% on ``VDD`` and 1.72% on ``VSS`` at the top
(``tmc_top_141``, commit 98bba6b), 2.34% and 2.29% together (``make ir-split-141``), and
524.5 mW (run record "RTL corrections and the new layouts", sections Whole sign-offs, Port
registers of the 1.41 GHz top, and Views and IR sums).

Clocks and resets
-----------------

``core_clk`` is shared with the tile encoder cores. Their stream registers and the block's
input registers are timed against 40% of the period outside the block, the south stage against
45%, and every port counts from the mean clock arrival at the block's port registers.

The block's clock tree reaches its registers with a mean insertion of 596.9 ps at the slow
corner, 462.7 ps at the typical and 386.9 ps at the fast one (whole sign-off of the 1.36 GHz top,
commit 350f504; the 1.41 GHz top has the same tree). Give the block's ``core_clk`` pin a
latency at which that arrival matches the neighbours' registers: the port budgets assume it.

Inside the block, the top's trunk drives each lane's ``core_clk`` pin earlier than the top's own
registers by the lane's insertion delay. The lane's registers are clocked, on their mean, 303.7
ps after its clock pin at the slow corner, 221.3 ps at the typical and 175.1 ps at the fast one
(whole sign-off of the lane, commit d473063). The skew across the hierarchy, from the flat
timing of the top with its four lanes, is 95.2 ps at the slow corner and 38.7 ps at the fast
one, against a budget of 120 ps, and 53.1 ps inside a lane, against 60 ps.

``ring_clk`` is asynchronous to ``core_clk``. The only paths between the two clocks are the ring
node's request and acknowledge handshake, each through a two-stage synchroniser, with the
message and response held stable while they cross; they are bounded by a maximum delay of
0.7 ns.

The tile encoder cores must be reset together with the block, because a core reset loses every
CTU in flight and the four tiles must restart at the first CTU of one picture. Hold
``core_rst_n`` low for at least 64 ``core_clk`` cycles and ``ring_rst_n`` for at least 4
``ring_clk`` cycles, with both clocks running. ``core_rst_n`` reaches each lane through a
registered copy in the top.

Register ring
-------------

The ring ports, ``ring_clk`` and ``ring_rst_n`` are on the west edge, timed against 50% of the
ring's 10 ns period outside the block. A message passes the node in 2 ``ring_clk`` cycles, and
the response leaves within 64. The ring master must keep one access in flight on the whole ring
and wait for each response (interface, section Register ring).

Test
----

In scan shift both clocks run at 100 MHz and ``scan_en`` is high. Lane k's chains are
``scan_in[8k+7:8k]`` and ``scan_out[8k+7:8k]``. Chains 32 to 34 hold the top's ``core_clk``
registers and chain 35 its ``ring_clk`` registers. SRAMs are disabled while ``scan_en`` is high,
so their contents survive a shift.

.. list-table::
   :header-rows: 1

   * - chains
     - flops per chain
     - shift of one pattern at 100 MHz
   * - lane chains, 0 to 31
     - 4,298 or 4,299
     - 43.0 us
   * - top ``core_clk`` chains, 32 to 34
     - 6,432 or 6,433
     - 64.3 us
   * - top ``ring_clk`` chain, 35
     - 192
     - 1.9 us

The top's three ``core_clk`` chains are the longest, so they set the tester's shift time of
6,433 cycles a pattern. The top has about 19,300 ``core_clk`` flops and three scan port pairs
of its own on the west edge. Chains of the lanes' length would need two more pairs, and the
ports stay as they are for both revisions, because the pins are frozen for the clock raise.

Hand-off views
--------------

``make views`` builds every revision and collects each level's views in
``build/views/REVISION/LEVEL/`` (``1.36``, ``1.41`` and ``1.41-boundary``), under names that do
not depend on the flow's stage, with a ``MANIFEST`` that gives each file's SHA-256, what it is
and where it came from in the build:

.. list-table::
   :header-rows: 1

   * - file
     - what it is
   * - ``LEVEL.odb``, ``LEVEL.def``
     - the routed database and DEF (the 1.41 GHz revision's last ECO round)
   * - ``LEVEL.gds``
     - the layout with the cells' and macros' layouts merged; the top's holds the lanes of the
       same revision
   * - ``LEVEL.v``
     - the routed netlist, with fill and tap cells
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics for each corner. The kit has one set of extraction rules, so the three are
       the same file, as in sign-off
   * - ``LEVEL.lef``, ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - the abstract and the timing model for each corner, each corner in a session of its own
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of the functional and the scan shift mode, resolved on the routed layout

The top of each revision is placed against the lanes of the same revision.

Constraints of the views
------------------------

The project's own constraints count each port budget from the register whose clock arrival lies
nearest the mean of the level's registers, and a procedure of the sign-off command finds that
register on the layout. The views' constraints are therefore written from the routed database
(``flow/lib/view_sdc.tcl``, run by ``make views``). The router reads the database with the
Liberty of all three corners and the level's SPEF, sources the mode's constraints on the built
clock tree and writes them out again. In the written file every share of a period is a number
in ps, each port delay names its reference register with ``-reference_pin``, the clocks are
propagated and the port drivers name no library, so that each corner takes its own
``BUFx4_ASAP7_75t_R``. The file sources nothing, and any timer that reads SDC can read it.

One reference register serves all three corners. It is the register nearest the mean arrival
at every corner together, while sign-off picks one for each corner alone, so a port budget can
count from a clock arrival a few ps away from sign-off's (2.8 ps at most on the 1.41 GHz
layouts of commit 98bba6b, 3.1 ps on those of release 1.0).

To time a view, read in one session:

#. the kit's Liberty of one corner and the SRAMs' Liberty, and for the top the lane's timing
   model of the same corner and revision (``tmc_lane_slow.lib``, ``_typ`` or ``_fast``),
#. the netlist ``LEVEL.v``, linked with ``LEVEL`` as the top,
#. the mode's SDC,
#. the corner's SPEF, after the SDC, so that the port loads reach the extracted wires.

Time each corner in a session of its own, as sign-off does. The top is timed with the lanes as
their timing models, which is how sign-off timed it and how the block is placed in the chip. The
fill and tap cells of the netlist have no timing arcs and are read as black boxes.

``make views-check`` reads every view in this way in a fresh OpenSTA session (``sta``), at both
modes and all three corners, and compares the worst setup and hold slack with the sign-off run
of the same layout (``VIEWS_SIGNOFF_PREFIX=rel_`` takes the release runs). Each view is timed
twice:

.. list-table::
   :header-rows: 1

   * - parasitics
     - largest difference from sign-off
     - reason
   * - sign-off's own extraction
     - 5 ps
     - only the constraints can differ, and the shared reference register moves port slacks by
       up to 3.1 ps
   * - the view's SPEF
     - 2% of the mode's period
     - the flow extracts with other via resistances, which moves slacks by up to 1% of the
       period, and sign-off itself takes two runs' slacks as equal within 2% of the period

The check fails beyond these limits, and also where a session stops, cannot read a file or
reports a message while it reads the SDC. ``make views-check-bad`` gives it a lane view whose
setup uncertainty is 30 ps larger, and an empty view folder, and both must fail. Note that
the view's SPEF is not the one that sign-off timed. With it, the 1.41 GHz top of commit 98bba6b
reads up to 8.2 ps more setup slack at the typical corner than sign-off, and the top of release
1.0 read 6.9 ps more hold slack at the fast corner, so take the sign-off figures of the README
for margins (run records "Hand-off constraints read in a fresh timer" and "RTL corrections and
the new layouts", section Views and IR sums).

The 1.41 GHz revision
---------------------

The 1.41 GHz revision runs ``core_clk`` at 0.70922 ns with a setup uncertainty of 21.3 ps. It
is the 1.36 GHz layout changed by ECO rounds alone (specification, section Clock raise by ECO):
outline, pins, pin order, macros, power grid, clock tree and function are those of the
1.36 GHz revision, and only cell sizes, threshold voltages and buffers differ. For integration
this means:

- The lane and top LEFs are the same files as the 1.36 GHz ones; a floorplan made for one
  revision takes the other.
- The port budgets are the same shares of the shorter period: 283.7 ps outside for the tile
  ports and 319.1 ps for the south streams. The block's registers and their clock arrivals are
  unchanged, so the latency given to ``core_clk`` stays as for the 1.36 GHz revision.
- The Liberty files, netlists and SPEF differ, and must be taken from ``build/views/1.41``
  together.
- Scan shift runs at 100 MHz in both revisions with the same chains, so the shift time is the
  same.
- Resets, the ring and the supply are unchanged.

The boundary filter revision
----------------------------

Release 1.1 adds a third revision, the 1.41 GHz top with the register ``TOP_CFG`` (0x0104),
whose bits turn off the deblocking strengths of each internal tile boundary (interface,
sections Registers and Boundary filter control). It is made from the 1.41 GHz revision's last
top round by two more rounds, and its lanes are the 1.41 GHz lanes unchanged. The 1.36 GHz
revision, the A0 database, is not touched. ``make views`` collects its views in
``build/views/1.41-boundary``.

Against the 1.41 GHz revision of release 1.0:

- Ports, pins, pin order, outline, macros, power grid and clock tree are the same, and so are
  the LEFs. No start cell was moved, resized or removed.
- The top gains 122 cells of logic, 6 of them registers, and 558 spare cells. The Liberty
  files, netlist and SPEF of the top differ and must be taken from ``build/views/1.41-boundary``
  together with its lanes.
- 0x0104 answers as ``TOP_CFG`` (reset 0x7) instead of as an unlisted address. Software that
  writes 0 to a bit must write it again after every core reset.
- With ``TOP_CFG`` at 0x7 every output is that of release 1.0. Record order, latency,
  throughput and the port budgets are unchanged.
- The top's ``core_clk`` chains 32 and 33 are three registers longer, 6,435 and 6,436 flops, so
  the shift of one pattern takes 6,436 cycles (64.4 us at 100 MHz). Chain 34 keeps 6,433 and
  chain 35 keeps 192.

Spare cells
~~~~~~~~~~~

The revision's top carries 62 islands of spare cells, named ``spare_<island>_<role>``, for fixes
by metal alone (specification, section Spare cells). Each island holds two inverters, a
two-input NAND and NOR, a buffer, an AO22 for a multiplexer and a scan flop, with a tie-high and
a tie-low cell. Their inputs are tied and their outputs open, the spare flops' clock pins are
tied low and they are on no chain, so function, timing and shift time are those of the layout
without them. Every standard-cell row of the top has an island within 50 um (x plus y). A fix
connects the nearest island's cells through the upper layers and leaves the base layers and
the fill as they are; the specification lists the steps.

The lanes get their spares at their next round. They are not reopened in this revision,
because a change inside a lane needs a round of its own and new lane views (LEF, timing models
and layout), which the top would then have to take up again.
