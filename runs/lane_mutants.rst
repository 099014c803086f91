Lane mutants
============

The lane's mutants check caught 26 of 30 mutants over all modules and 20 of 20 in control logic
in every whole sign-off since release 1.0, which meets both bars. The four survivors of the
draw (``signoff run signoff/tmc_lane_141.toml --release`` at commit 392834f) were each applied
to a copy of the RTL, as a one-expression edit, and to the check's own mutated netlist with
``+signoff_mutant=N``. The bench was built with the check's simulator options and run as, for
example::

    obj/bench +verilator+seed+1 +verilator+rand+reset+1 +test=w480 +seed=3 +period_ns=0.70922

All twelve runs of the lane bench passed on each survivor, which repeats the check's finding.
Three of them change what the interface specification defines at the lane's ports, and each now
has a test that fails on it and passes on the RTL with seeds 1, 2 and 3.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - cause
     - new test
     - failing line on the mutant
   * - 2
     - ``lane_px.sv`` line 93, the ``S_IDLE`` select of ``px_data`` stuck at 1
     - A kept beat is zeroed when its bit 240 is set and its ``pic_num`` field reads 1 to 127
       ahead. Later beats carry ``pic_num`` 0, which reads so in pictures 129 to 255, but no
       run set bit 240 outside the first beat.
     - ``start_flags``: pictures 200 and 201 with bit 240 set in every later beat, which the
       lane must ignore
     - ``ERROR cycle 1415: packet (ctu_x 2, ctu_y 0, pic 200) expected/got: | EO comp 0 class
       0 cat 1 sum 705/719 count 480/479``
   * - 12
     - ``lane_ingress.sv`` line 271, bit 2 of ``smp_used_next`` stuck at 1 where ``smp_tready``
       is high
     - ``smp_room`` is 0 whenever ``smp_tready`` is high, so the lane never takes sample beats
       on two consecutive cycles. At four luma samples a cycle the sustained rate is the same,
       and no run timed the dropped beats ahead of a picture start, which the interface says
       are taken every cycle.
     - ``cut_stream``: a sample stream cut after the first CTU of a picture at a core reset,
       1,536 beats offered without gaps, each of which must be taken in the cycle after the one
       before it
     - ``ERROR cycle 69: dropped sample beat taken 2 cycles after the one before it, expected
       1``
   * - 19
     - ``lane_stats.sv`` line 417, ``(32'(alf_offset) + j % 7) >= 7`` stuck at 0 for mask bit 9
     - Mask bit 9 then follows the validity of the wrong ALF entry. The two differ only at
       blocks (8, odd rows) of a CTU 32 samples wide, where a stale class of an earlier CTU
       leaks out. No run had a CTU 32 samples wide.
     - ``w480``: pictures 480 samples wide in tile 3, whose rows end in a CTU 32 samples wide
     - ``ERROR cycle 1958: packet (ctu_x 7, ctu_y 0, pic 200) expected/got: | ALF block (8,
       9) class 0/2 transpose 0/0``

The three tests join existing runs (``hd,start_flags``, ``p720,w1000,w480`` and
``reset,cut_stream``), so the list stays at twelve runs. With them, the whole sign-off of
``tmc_lane`` (``--release`` at commit c071e0f) caught 29 of 30 over all modules and 20 of 20 in
control logic, with survivor 16 alone left, and its coverage stayed at 99.8% of lines and 99.0%
of branches::

    PASS  mutants      2 of 2 items passed, 1319 s
    all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
    control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
 The interface's sample beat table now
says that ``pic_start`` is read in the first beat only, which is how the RTL and the reference
model already treat it.

Survivor 16 holds the ALF unit's clock gate open (``tmc_cg.sv`` line 10). Its enable covers
every stage valid of ``lane_alf``, those valids advance one stage a cycle without a stall, the
only state kept across cycles (``group_now``, ``group_before``) is written under ``l2_valid``,
and ``lane_stats`` reads the unit only under ``alf_valid``. The extra edges therefore load only
data that no valid qualifies, as with ``LANE_CFG`` bit 0 at 0. A copy of the bench that hashed
every output port in every cycle gave equal hashes on the RTL and the mutant in 19 runs. This is
an argument and a simulation, not a proof, and the survivor stays in the count.

Not covered by a test: the interface's statement that the input buffers take up to five sample
beats on consecutive cycles, and acceptance while the source pauses, where survivor 12 made the
``gating`` run 26% longer (12,839 cycles against 10,186).
