Design review
=============

The plan of the collector was reviewed before design work began, by working concrete cases
through it and reporting only faults that could be shown. Rows R1 to R14 are the findings of
the first review and rows C1 to C5 those of a second one. Rows F1 to F3 came from sign-off runs.
Rows B1 to B15 are the findings of the review of the boundary filter control, the change of
release 1.1, whose bench runs are those of the patched testbench. Each row gives the failing case,
its severity, the fix in the plan or the specification, and the test or run that covers it.
A test or run marked "planned" does not exist yet. Bench runs are named by their test and
seed (``make bench`` runs them all). The protocol model runs with ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 37 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The merge pulled each record. A credit went east, the select came back, the lane read
       its queue and the data went west, so lane 3 took 16 to 22 cycles from a complete
       record to the first merged beat, against a limit of 12.
     - The merge keeps a standing grant at the lane that owns the next record, and the lane
       pushes each record as soon as it is complete. Credits count only the landing buffer,
       and the planned path for lane 3 is 9 cycles. *Interface*, "Record and statistics
       timing", states the 12-cycle bound. The grant and credit protocol is model-checked.
     - Model run (passes). Top bench ``latency`` (seed 2), lane 3 finishing last, and
       ``tile_switch`` (seed 13), which times every tile's first record of a row, give
       ``record_latency_cycles`` 11 over every timed record, and ``long_rows`` (seed 3)
       measures every row end.
   * - R2
     - high
     - CTUs cut short at the bottom and right picture edges (56 lines in the last CTU row of
       a 1080-line picture, 448 beats) broke a fixed 512-beat framing or put padding into
       the statistics.
     - The header carries the valid width and height, the beat count follows the valid area,
       and only the valid area is classified and stored (*Interface*, "Picture and tile
       geometry").
     - Top bench ``pictures`` (seed 4), lane bench ``hd``, ``p720`` and ``w1000`` (seeds 2 to 4),
       each compared with the reference model.
   * - R3
     - high
     - The ALF classes (1,792 bits a CTU) and the luma strengths (1,024 bits) did not fit
       the 2,048-bit record, and the statistics packet had no room for them either.
     - The ALF classes travel in a statistics packet of 35 words, and the record stays at
       2,048 bits. The lane's statistics port is 32 bits wide and busy for 280 of every 1,024
       cycles (*Interface*, "Statistics packet").
     - Every lane and top run compares every class and strength bit with the reference model;
       packet lengths are checked at beat 279 (lane) and word 34 (top).
   * - R4
     - medium
     - A tile's last CTU in a row waited for its own right boundary, whose column is
       complete only with that CTU's last 4x4 unit.
     - Cross-tile strengths go only into the record of the CTU right of the boundary, and
       the engine starts when the last unit is parsed (*Interface*, "Merge order").
     - Top bench ``long_rows`` (seed 3) with 16-CTU tiles and 512-beat decision streams,
       checking latency and order at every row end.
   * - R5
     - high
     - Exact classification at the CTU edges needs rows and columns that arrive a CTU or a
       tile row later, or more line buffer than 256x128 gives at 1,024 samples (three rows
       need 40,960 bits). Closing each packet late costs 721 cycles a CTU.
     - The neighbourhood is the CTU, row -1 from the line buffer and the previous CTU's last
       columns. SAO leaves out a sample with an unavailable neighbour and ALF pads, in the
       RTL and the reference model alike (*Interface*, "Neighbourhood").
     - Lane bench ``wide1024`` and ``wide960`` (seeds 5 and 6) at the first and last rows and
       columns, and ``workload`` (seed 1) reporting 1,024 cycles a CTU.
   * - R6
     - high
     - A core reset alone during a ring write cleared the core half of the handshake while
       the ring half kept it, so the write was replayed after the reset.
     - A synchronized copy of each reset clears both halves of the handshake, and the ring
       side answers core register accesses with status 1 until it has seen the core leave
       reset. ``core_rst_n`` lasts at least 64 core cycles and ``ring_rst_n`` at least 4 ring
       cycles (*Interface*, "Clocks and resets" and "Resets").
     - Top bench ``core_reset`` (seed 8), ``ring_reset`` (seed 9) and ``both_resets`` (seed 10),
       each with an access in the first cycle after the reset. ``ring_reset`` covers every
       ring-cycle offset; ``core_reset`` covers every fourth core-cycle offset only, so the
       other offsets of a write and a read are not run.
   * - R7
     - medium
     - ``scan_en`` was held constant in both modes, so its paths to the SE pins and the SRAM
       enable gates were never timed.
     - The shift mode leaves ``scan_en`` free and times it at 50% of the 10 ns period.
     - Lane sign-off timing in the shift mode (``signoff run``, slack check, mode ``shift``)
       times the paths from ``scan_en`` (``runs/signoff_tmc_lane.rst``). At the top the flow
       reads a second file of constraints that frees ``scan_en`` for hold repair, and flat
       timing in the shift mode passes (hold +8.1 ps at FF, setup +214.4 ps;
       ``runs/top_closure.rst``).
   * - R8
     - medium
     - A duplicated decision CTU shifted the pairing of decisions and samples for good.
     - Each stream is framed by its own ``tlast``, the lane realigns at the next picture
       start, and every CTU position still gets one record (*Interface*, "Malformed CTUs").
       The protocol model showed that a dropped or repeated last CTU of a picture made the
       lane fall a picture behind for good, so the interface adds picture-boundary rules: an
       early picture start is kept, a CTU without ``pic_start`` where a picture start is
       expected is dropped, ``pic_num`` is checked at every picture start, and each stream
       is judged on its own.
     - Lane bench ``malformed`` (seed 7): duplicated and dropped CTUs, wrong sample lengths,
       wrong positions, bad geometry, and lost, repeated and early CTUs at picture
       boundaries. Top bench ``malformed`` (seed 6).
   * - R9
     - medium
     - Sign-off holds registers on port paths within 5% of the period or 30 ps of their
       mean arrival (about 37 ps). Two groups of port registers 60 ps apart, inside the
       plan's skew budget, failed it.
     - Registers on port paths stay within 30 ps of their clock's mean arrival at every
       corner and at each level.
     - Clocks check of the whole sign-offs of the layouts of the corrected RTL: lane 34.9 ps
       (commit d473063), inside sign-off's bar at both clocks (36.8 ps and 35.5 ps) but over
       the planned 30 ps, which release 1.0's lane met (26.3 ps, ``runs/signoff_clean.rst``)
       with a step after the tree (``runs/lane_port_registers.rst``); open for the lane. Top
       19.1 ps at SS, 16.1 ps at TT and 17.5 ps at FF (``tmc_top_141``, commit 98bba6b), after
       the top's clock stage began to hang late leaves of port registers higher: the layout
       before it read 35.9 ps and failed the 1.41 GHz bar (``runs/rtl_corrections.rst``).
   * - R10
     - high
     - The top trunk was balanced at the lane clock pins, so lane registers were clocked a
       lane tree later than the top's (about 250 ps at SS and 150 ps at FF), and the tile
       inputs missed hold by about 130 ps at FF.
     - The trunk reaches each lane clock pin earlier than the top's registers by the lane's
       insertion delay, taken from the lane's timing model.
     - The top's tree leads each lane pin by the lane's insertion delay. Flat timing of the
       routed top with its four lanes (``make flat-timing``) on the layouts of the corrected
       RTL (top of commit 98bba6b): skew over all 156,887 registers 95.2 ps at SS and 38.7 ps
       at FF, hold +6.8 ps at FF and setup +24.1 ps at SS in the functional mode
       (``runs/rtl_corrections.rst``).
   * - R11
     - medium
     - The 1.41 GHz ECO takes 25 ps from every path. A Vt swap gives 3 to 5 ps a cell, and
       the 144 identical accumulator paths alone could need more than the 3% of a lane's
       cells that the ECO may touch.
     - The base revision is placed, clocked and routed against the 1.41 GHz period, while
       its sign-off constraints stay at 1.36 GHz.
     - ``make lane-timing-141 top-timing-141`` (``runs/lane_timing_141.rst``): the lane has 390
       cells on failing paths (0.33%). The routed top of commit bd77c55 has none (setup +1.0 ps
       at 709.22 ps with its own parasitics and the lanes' timing models). The rounds that
       made the 1.41 GHz revision touched 5 of the lane's 3,755 allowed cells in one round and
       1,100 of the top's 3,058 in two (``runs/eco_141_lane.rst``, ``runs/eco_141_top.rst``);
       their whole sign-offs are in ``runs/release_1_0.rst``.
   * - R12
     - high
     - At 206 by 133 um and 62% utilization a lane leaves 9,661 um² for cells, while its
       scan flops alone (about 17,700) take 6,460 um².
     - The lane outline follows from the first synthesis with scan flops at 62%, and the
       die follows at 6:1.
     - Synthesis with scan at ``LUMA_PER_CYCLE`` 4, the outline at 61.9% (``make lane-util``) and
       the lane's early sign-off on its placement (``runs/lane_outline_lpc4.rst``).
   * - R13
     - medium
     - The locked period of 0.7353 ns is 1.35999 GHz, no goal held the 12-cycle latency, and
       a cell bar of twice the estimate allowed 195,000 synthesized cells, beyond the
       110,000 that sign-off fits.
     - The period is 0.73529 ns and a latency goal of 12 cycles is locked. The cell bar
       stays at twice the estimate to catch a runaway count, the size parameter is set at
       the first synthesis, and the 110,000-cell rule of the requirements stands. The
       1.41 GHz limits are locked when the ECO starts.
     - ``signoff validate`` on both configurations, and ``signoff lock`` in the landing test.
   * - R14
     - medium
     - West of lane 0 the south strip needed at least 640 long nets in 25 um, against about
       643 usable M4 and M6 tracks.
     - The lanes' register ports form one chain, and the strip grows to about 30 um for
       about 530 long nets, under 70% of the M4 and M6 tracks.
     - Global route of the top with the lane abstracts, measured by ``make top-columns``
       (``runs/top_columns.rst``): on commit 4beae29 the fullest column west of lane 1 is at
       83.9% of the adjusted M4 tracks and 73.6% of M6, and 70 gcell edges of the south strip
       stay one track over, the same in the clean run of commit 681b16d (open).
   * - C1
     - high
     - The cross-tile motion rule compared reference indices. Two neighbouring units that
       reach one picture through different indices got strength 1, and units that reach
       different pictures through equal indices got 0.
     - Unit beats carry picture identifiers (``ref_pic_l0``, ``ref_pic_l1``), and the motion
       rule compares pictures (*Interface*, "Decision unit beat" and "Cross-tile deblocking
       strength"). All four tile cores of an encoder share one numbering of the decoded
       pictures, which the interface states as their obligation.
     - Top bench ``pictures`` (seed 4) with 21 bi-predicted boundary pairs whose tiles list the
       same pictures in swapped order. No unit test of the engine alone.
   * - C2
     - high
     - With narrow tiles two lanes can finish two more CTU rows while the merge still waits
       for an earlier record. The engine then writes a new row into the slot of the two-row
       boundary result buffer that the merge has not read.
     - The engine takes no edge columns while the result slot of their row is unread, and
       the edge column ports stall the lanes through their ready. The protocol model found
       this case and shows the stall free of deadlock.
     - Model run (passes). Top bench ``late_tile`` (seed 7) with tiles of 1, 1, 1 and 3 CTUs and
       tile 1 held back 7,000 cycles; the engine's stall is seen only through the order and
       data at the ports.
   * - C3
     - high
     - After a core reset the tile cores could restart on different pictures, and the lanes
       stayed misaligned for good.
     - A core reset loses every CTU in flight, and all four tile cores restart at the first
       CTU of one picture with one ``pic_num``, which the header and the first sample beat
       both carry (*Interface*, "Resets"). If the tile cores break this rule, the merge sets
       bit 4 of ``TOP_ERRORS`` for every record whose ``pic_num`` differs from tile 0's in the
       same row, and software resets again. Recovery without that reset is not built.
     - Top bench ``core_reset`` (seed 8), all tiles restarting at one picture, and
       ``restart_skew`` (seed 12), one tile a picture late: ``TOP_ERRORS`` reads 0x10 and
       clears on a write of 1.
   * - C4
     - high
     - A malformed CTU left the boundary beside it without one of its edge columns, so the
       engine never finished and the merge hung.
     - Malformed and substituted positions send edge columns too, and the strengths of a
       boundary row are 0 when either record has ``error`` set (*Interface*, "Edge columns"
       and "Cross-tile deblocking strength").
       The protocol model shows no hang with substitutes.
     - Model run (passes). Lane bench ``malformed`` (seed 7) and top bench ``malformed``
       (seed 6), checking zero cross-tile strengths and the order.
   * - C5
     - medium
     - The register ring had no back-pressure and no limit on accesses in flight, so this
       node's response could meet a message passing through.
     - Only one access is in flight on the whole ring, and the master sends the next message
       only after the response has come back (*Interface*, "Register ring"). The fix holds.
       The specification does not say whether a message inside the node at a ring reset
       is answered, so a ring master would need a time-out that it does not state.
     - The top bench's ring master checks the 2-cycle pass-through and the 64-cycle response
       bound in every run; ``registers`` (seed 11) sends messages for other nodes.
   * - F1
     - medium
     - The lane met setup by 0.9 ps alone, but its timing model gives the top a minimum
       period 2.9 ps over the 735.29 ps period on its clock pin, and flat timing of the top
       with its four lanes misses by the same 2.9 ps on the lane's own worst path
       (``eo_chroma_first`` to ``chroma_low``). A block needs internal setup margin beyond
       what its own run shows.
     - Replicate the late register, shorten the accumulator carries and let the lane's repair
       trade more area for period; the lane's worst internal path then has about +28 ps alone
       (commits c4242af to c090003, ``runs/lane_margin.rst``).
     - Top whole sign-off, slack check: minimum period +28.3 ps (``runs/signoff_clean.rst``,
       commit 681b16d); ``make flat-timing``.
   * - F2
     - medium
     - The lane's RTL assertions are disabled only while its reset input is low. In the top's
       gate-level runs from a random start, that input comes from reset registers that are
       random for the first two clock edges, so the assertions fire at time 0 although no
       output is wrong.
     - The assertions are checked from the first sampled reset on, and check after it exactly
       what they checked before (commit c4242af).
     - Top whole sign-off, gatesim check: 24 of 24 runs pass from every start (same run).
   * - F3
     - high
     - The top's static IR drop is 5.5% on VDD and 5.1% on VSS at the lanes' centres, against
       the 2% of the top (the lane alone drops 0.59% from its own pins).
     - M7 pairs over every lane centre, M8 pairs on the lanes' pin rows and M9 columns under
       the bumps (commits d57de81 and a72b0ec, ``runs/top_grid.rst``).
     - Top whole sign-off, ir and drc checks: 1.74% on VDD and 1.70% on VSS, DRC clean (same
       run).
   * - B1
     - high
     - A register write cannot be timed from software against one picture's last boundary record
       and the next picture's first. In a sustained stream with lanes 0 and 1 a picture ahead, the
       two can leave the merge about 14 cycles apart, which is less than one ``ring_clk`` period.
     - *Interface*, "Boundary filter control", gives a rule at the ports: write after the first beat
       of the picture's last tile-first record has left, and wait for the response before tiles 1 to 3
       start the next picture. A write in the middle of a picture is allowed and its outcome is
       stated (one switch point, no record split).
     - Top bench ``latency`` (seed 2): writes between pictures and in traffic, every tile-first
       record checked against the switch-point rule.
   * - B2
     - medium
     - With tile 1 one CTU wide and the output stalled, two tile-first records (A of boundary 0,
       B of boundary 1) were claimed to carry the old setting after the response.
     - No change. B takes its strengths only after A's last beat has entered the two-beat output
       queue, and by then A's first beat has left, so at most one record can still carry the old
       setting when the response is seen.
     - The merge checker fails a second record with the older setting after a write's response;
       ``latency`` (seed 2) includes a write with the output held.
   * - B3
     - high
     - The new registers could be clocked from a gated leaf (for example the gate of
       ``TOP_SCRATCH`` or of the landing buffer), and then load only when that gate is enabled.
     - The round takes the leaf of a start register beside each new register only if it reaches
       ``core_clk`` through buffers alone, and stops otherwise (``clknet_leaf_83_core_clk`` and
       ``clknet_leaf_35_core_clk``).
     - Round ``eco_boundary_1`` log; the round's netlist proved equivalent to the patched RTL, with
       clock gates proved as enables (``make top-equiv-boundary``).
   * - B4
     - medium
     - The path from ``TOP_CFG`` in the west block to the merge's copy (about 1 mm) needs strong
       repeaters on upper layers to fit 709.22 ps.
     - The copy gives the wire a whole cycle, and the round buffers the new nets. In the layout
       the register file lies in the south strip about 45 um from the merge, not in the west
       block, and the new and changed registers have +39.7 ps of setup and +37.0 ps of hold in
       the router's view.
     - Revision sign-off, slack check (``runs/eco_boundary.rst``).
   * - B5
     - medium
     - The AND gate in front of ``cross_bs`` lengthens the path from the boundary buffer, against
       a top margin of +0.5 ps.
     - No change. The paths into ``cross_bs`` had about 240 ps of setup slack in ``eco_141_2``, so
       one gate costs no margin that matters.
     - Revision sign-off, slack check.
   * - B6
     - medium
     - If the merge left reset later than the register file, a record could take the reset value
       of the copy while ``TOP_CFG`` was still cleared, or the reverse.
     - No change. ``regs_rst_n`` and ``merge_rst_n`` are copies of one register stage, so both
       enter and leave reset in the same cycle (*Specification*, "Boundary filter control").
     - Top bench ``core_reset`` (seed 8) with every boundary unfiltered.
   * - B7
     - medium
     - After a core reset ``TOP_CFG`` is 0x7 again, and records of the restarted picture carry
       strengths that software had turned off.
     - *Interface*, "Boundary filter control": after a core reset, write ``TOP_CFG`` and wait for
       the response before tiles 1 to 3 start.
     - Top bench ``core_reset`` (seed 8): reads 0x7 after the reset and checks full strengths.
   * - B8
     - medium
     - A ring reset during a ``TOP_CFG`` write may or may not let the write land.
     - The rule for an access in flight at either reset (executed once or not at all) applies,
       and the interface document refers to it.
     - Top bench ``ring_reset`` (seed 9) with boundary 1 unfiltered.
   * - B9
     - medium
     - The plan did not say how release 1.0 answers 0x0104, or whether the top decode drives
       anything else.
     - *Interface*, register table: 0x0104 is unlisted in release 1.0 and in the 1.36 GHz
       revision (status 2, data 0). The top decode only selects the read data and the
       ``TOP_SCRATCH`` write.
     - Top bench ``registers`` (seed 11): the released bench checks 0x0104 as unlisted, the
       patched bench reads and writes ``TOP_CFG`` and checks 0x0105 as unlisted.
   * - B10
     - low
     - A new register on a frozen clock leaf delays that leaf's other registers by up to 1 ps,
       against the top's +0.5 ps.
     - Measured. The port budgets count from the register nearest the mean clock arrival, and
       the change moved that reference up to 1.1 ps later, so the narrowest tile input paths
       missed setup by 0.2 to 0.6 ps. The functional round now swaps 379 buffers on input paths
       to SLVT, and the revision's setup is +6.2 ps and hold +1.8 ps.
     - Revision sign-off, slack and clocks checks.
   * - B11
     - low
     - The cells that the change adds were not counted.
     - The functional round adds 122 cells, swaps the threshold of 379 input buffers and moves
       or removes none, and the spare round adds 558 (*Specification*, "Boundary filter
       control").
     - Round log and ``make boundary-frozen``; sign-off frozen check against ``eco_141_2``.
   * - B12
     - low
     - Stitching the new registers lengthens chains that the scan checks count.
     - Chains 32 and 33 grow by three registers to 6,435 and 6,436, and the round reports the new
       lengths in the scan stage's format.
     - ``make top-scan-boundary`` on the round's netlist.
   * - B13
     - low
     - The spare-cell round has no use for this change.
     - No change. It serves later metal-only fixes of the revision, and the specification derives
       its mix, count and places.
     - ``make top-spares``.
   * - B14
     - low
     - The register's scope against the standards' flags was not stated.
     - *Interface*, "Boundary filter control": the register sets only the deblocking strengths;
       SAO and ALF across the boundary are set in the loop-filter stage.
     - Documentation only.
   * - B15
     - low
     - The round must be proved against the patched RTL, not the frozen one.
     - The revision's design description reads the patched copy, and its ``files.synth`` is the
       patched top's synthesis.
     - ``make top-equiv-boundary``; revision sign-off, equiv and rtl checks.
