Design review
=============

The plan of the collector was reviewed before design work began, by working concrete cases
through it and reporting only faults that could be shown. Rows R1 to R14 are the findings of
the first review and rows C1 to C5 those of a second one. Each row gives the failing case,
its severity, the fix in the plan or the specification, and the test or run that covers it.
A test or run marked "planned" does not exist yet. Where a fix does not hold against the
*Interface* specification, its row says so.

You can repeat the two runs that exist today from the repository root. The protocol model
runs with ``make -f model/model.mk model`` (see *Merge ordering model*), and the limits files
are read with ``signoff validate``.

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
     - Model run (passes). Planned: top testbench latency runs with lane 3 and with lane 0
       finishing last, printing ``record_latency_cycles``.
   * - R2
     - high
     - CTUs cut short at the bottom and right picture edges (56 lines in the last CTU row of
       a 1080-line picture, 448 beats) broke a fixed 512-beat framing or put padding into
       the statistics.
     - The header carries the valid width and height, the beat count follows the valid area,
       and only the valid area is classified and stored (*Interface*, "Picture and tile
       geometry").
     - Planned: top testbench runs at 1920x1080, 1280x720 and 1,000 samples wide against
       the reference model, with no error flag.
   * - R3
     - high
     - The ALF classes (1,792 bits a CTU) and the luma strengths (1,024 bits) did not fit
       the 2,048-bit record, and the statistics packet had no room for them either.
     - The ALF classes travel in a statistics packet of 35 words, and the record stays at
       2,048 bits. The lane's statistics port is 32 bits wide and busy for 280 of every 1,024
       cycles (*Interface*, "Statistics packet").
     - Planned: reference model comparison of every class and strength bit at the outputs,
       and a testbench assertion on the packet length.
   * - R4
     - medium
     - A tile's last CTU in a row waited for its own right boundary, whose column is
       complete only with that CTU's last 4x4 unit.
     - Cross-tile strengths go only into the record of the CTU right of the boundary, and
       the engine starts when the last unit is parsed (*Interface*, "Merge order").
     - Planned: top testbench run with 16-CTU tiles and 512-beat decision streams, checking
       latency and order at every row end.
   * - R5
     - high
     - Exact classification at the CTU edges needs rows and columns that arrive a CTU or a
       tile row later, or more line buffer than 256x128 gives at 1,024 samples (three rows
       need 40,960 bits). Closing each packet late costs 721 cycles a CTU.
     - The neighbourhood is the CTU, row -1 from the line buffer and the previous CTU's last
       columns. SAO leaves out a sample with an unavailable neighbour and ALF pads, in the
       RTL and the reference model alike (*Interface*, "Neighbourhood").
     - Planned: reference model comparison on tiles 960 and 1,024 samples wide at the first
       and last rows and columns, and the sustained run reporting 1,024 cycles a CTU.
   * - R6
     - high
     - A core reset alone during a ring write cleared the core half of the handshake while
       the ring half kept it, so the write was replayed after the reset.
     - A synchronized copy of each reset clears both halves of the handshake, and the ring
       side answers core register accesses with status 1 until it has seen the core leave
       reset. ``core_rst_n`` lasts at least 64 core cycles and ``ring_rst_n`` at least 4 ring
       cycles (*Interface*, "Clocks and resets" and "Resets").
     - Planned: testbench runs with each reset alone at every core-cycle offset of a write
       and a read, each followed by an access in the first cycle after the reset.
   * - R7
     - medium
     - ``scan_en`` was held constant in both modes, so its paths to the SE pins and the SRAM
       enable gates were never timed.
     - The shift mode leaves ``scan_en`` free and times it at 50% of the 10 ns period.
     - Planned: sign-off timing in the shift mode on the first lane netlist, showing paths
       from ``scan_en``.
   * - R8
     - medium
     - A duplicated decision CTU shifted the pairing of decisions and samples for good.
     - Each stream is framed by its own ``tlast``, the lane realigns at the next picture
       start, and every CTU position still gets one record (*Interface*, "Malformed CTUs").
       **The fix does not hold at a picture boundary.** The protocol model shows that a
       dropped or repeated last CTU of a picture makes the lane take the next picture's
       CTUs one picture late from then on. The CTU that reveals the fault is dropped even
       when it is the next picture's start, and ``pic_num`` is not checked at a picture
       start. The proposed rule keeps an early picture start, drops a CTU without
       ``pic_start`` where a picture start is expected, checks ``pic_num`` at every picture
       start, and applies to each stream on its own.
     - Model run with the proposed rule (passes). Planned: error runs with a duplicated and
       a dropped decision CTU, sample CTUs of 511 and 513 beats, a wrong header position,
       and the model's cases at picture boundaries. Only CTUs up to the next picture start
       may be flagged.
   * - R9
     - medium
     - Sign-off holds registers on port paths within 5% of the period or 30 ps of their
       mean arrival (about 37 ps). Two groups of port registers 60 ps apart, inside the
       plan's skew budget, failed it.
     - Registers on port paths stay within 30 ps of their clock's mean arrival at every
       corner and at each level.
     - Planned: sign-off clock check (``port_skew_ns``) on the lane and the top after the
       first clock tree.
   * - R10
     - high
     - The top trunk was balanced at the lane clock pins, so lane registers were clocked a
       lane tree later than the top's (about 250 ps at SS and 150 ps at FF), and the tile
       inputs missed hold by about 130 ps at FF.
     - The trunk reaches each lane clock pin earlier than the top's registers by the lane's
       insertion delay, taken from the lane's timing model.
     - Planned: flat timing script over both levels, reporting skew over all registers and
       hold at the tile inputs at SS and FF.
   * - R11
     - medium
     - The 1.41 GHz ECO takes 25 ps from every path. A Vt swap gives 3 to 5 ps a cell, and
       the 144 identical accumulator paths alone could need more than the 3% of a lane's
       cells that the ECO may touch.
     - The base revision is placed, clocked and routed against the 1.41 GHz period, while
       its sign-off constraints stay at 1.36 GHz.
     - Planned: at netlist freeze, timing of the base at 1.41 GHz, with the cells on failing
       paths counted against 3% of each level.
   * - R12
     - high
     - At 206 by 133 um and 62% utilization a lane leaves 9,661 um² for cells, while its
       scan flops alone (about 17,700) take 6,460 um².
     - The lane outline follows from the first synthesis with scan flops at 62%, and the
       die follows at 6:1.
     - Planned: trial synthesis with scan, ``signoff run --early`` on the floorplan, and the
       utilization script.
   * - R13
     - medium
     - The locked period of 0.7353 ns is 1.35999 GHz, no goal held the 12-cycle latency, and
       a cell bar of twice the estimate allowed 195,000 synthesized cells, beyond the
       110,000 that sign-off fits.
     - The period is 0.73529 ns and a latency goal of 12 cycles is locked. The cell bar
       stays at twice the estimate to catch a runaway count, the size parameter is set at
       the first synthesis, and the 110,000-cell rule of the requirements stands. The
       1.41 GHz limits are locked when the ECO starts.
     - ``signoff validate`` on the lane and top limits files (both valid). Planned:
       ``signoff lock`` in CI.
   * - R14
     - medium
     - West of lane 0 the south strip needed at least 640 long nets in 25 um, against about
       643 usable M4 and M6 tracks.
     - The lanes' register ports form one chain, and the strip grows to about 30 um for
       about 530 long nets, under 70% of the M4 and M6 tracks.
     - Planned: global route of the top with the lane abstracts, reporting usage and
       overflow per layer west of lane 1.
   * - C1
     - high
     - The cross-tile motion rule compared reference indices. Two neighbouring units that
       reach one picture through different indices got strength 1, and units that reach
       different pictures through equal indices got 0.
     - Unit beats carry picture identifiers (``ref_pic_l0``, ``ref_pic_l1``), and the motion
       rule compares pictures (*Interface*, "Decision unit beat" and "Cross-tile deblocking
       strength"). **The fix holds only if all four tile cores give a picture the same
       identifier.** The specification calls the identifiers each tile core's own
       numbering, while P and Q come from different cores.
     - Planned: reference model comparison with inter units whose tiles list the same
       pictures in a different order, and a unit test of the engine's motion rule.
   * - C2
     - high
     - With narrow tiles two lanes can finish two more CTU rows while the merge still waits
       for an earlier record. The engine then writes a new row into the slot of the two-row
       boundary result buffer that the merge has not read.
     - The engine takes no edge columns while the result slot of their row is unread, and
       the edge column ports stall the lanes through their ready. The protocol model found
       this case and shows the stall free of deadlock.
     - Model run (passes). Planned: top testbench case with tiles of 1, 1, 1 and 3 CTUs in
       which lane 1's first record is held back while lanes 0 and 1 run ahead.
   * - C3
     - high
     - After a core reset the tile cores could restart on different pictures, and the lanes
       stayed misaligned for good.
     - A core reset loses every CTU in flight, and all four tile cores restart at the first
       CTU of one picture with one ``pic_num``, which the header and the first sample beat
       both carry (*Interface*, "Resets"). **The fix holds only through this obligation on
       the tile cores.** The specification gives the merge no check of the header's
       position or ``pic_num``, and no response to a mismatch.
     - Planned: testbench run with a core reset in mid-picture and all four tiles restarting
       at one picture, checking the first merged record and the order after it. Planned: a
       run in which one tile restarts a picture later, once the merge's response is
       specified.
   * - C4
     - high
     - A malformed CTU left the boundary beside it without one of its edge columns, so the
       engine never finished and the merge hung.
     - Malformed and substituted positions send edge columns too, marked invalid, and their
       strengths are 0 (*Interface*, "Edge columns" and "Cross-tile deblocking strength").
       The protocol model shows no hang with substitutes.
     - Model run (passes). Planned: error run with malformed first and last CTUs of a tile
       row, checking a zero ``cross_bs`` and the order.
   * - C5
     - medium
     - The register ring had no back-pressure and no limit on accesses in flight, so this
       node's response could meet a message passing through.
     - Only one access is in flight on the whole ring, and the master sends the next message
       only after the response has come back (*Interface*, "Register ring"). The fix holds.
       The specification does not say whether a message inside the node at a ring reset
       is answered, so a ring master would need a time-out that it does not state.
     - Planned: ring testbench with back-to-back accesses to this node and to other nodes,
       checking the 2-cycle pass-through and the 64-cycle response bound.
