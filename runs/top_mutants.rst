Top mutants
===========

The first mutant run of the top (``signoff run signoff/tmc_top.toml --only mutants``, on the
RTL of commit 29aeb33 with the boundary engine's part-select rewritten) took 1,103 s. It passed
the control-logic bar and missed the bar over all modules::

    FAIL  mutants      1 of 2 items passed, 1103 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

The survivors over all modules, and three in control logic that did not sink that bar:

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - change
   * - 3
     - ``lane_window.sv`` line 221
     - ``px_ready`` inverted in ``px_ready && px_valid``
   * - 4
     - ``top_bse.sv`` line 282
     - boundary 1 ``strengths[37]`` stuck at 0
   * - 15
     - ``lane_px.sv`` line 223
     - ``px_ctus[1]`` stuck at 0
   * - 16
     - ``top_bsb.sv`` line 34
     - ``result_valid`` stuck at 1 in the write bypass
   * - 18
     - ``top_regs.sv`` line 34
     - lane register address bound 4 read as 5
   * - 19
     - ``lane_edge.sv`` line 187
     - bit 57 of a constant in the edge entry staging
   * - 27
     - ``tmc_sram_256x64.sv`` line 16
     - ``~scan_en`` stuck at 1 in the SRAM enable
   * - 90, 91, 103
     - ``lane_window.sv``, ``lane_sao_eo.sv``
     - control survivors, under the control bar

Before the rewrite every run of the top failed without a mutant: synthesis read a variable
part-select back with a negative offset, which the simulator took as 0. ``lane_dec`` and
``top_bse`` now write those fields by decoded compares. The survivor analysis for outputs that
no output uses did not finish, because its synthesis ran out of memory (exit -9), so no
survivor was set aside. Better tests for these survivors are in progress; the item stays in
``signoff/pending`` until the top passes.

Second run
----------

The malformed run now also offers headers whose ``width8`` is 0 in tile 1, with the first
sample beat of each CTU held back by up to 40 cycles, so that lane 1 sees a clamped CTU width.
That catches mutant 3. The second run took 1,613 s and caught 24 of 30 over all modules and
16 of 20 in control logic; only the changed ``top_outq`` moved the draw.

Of the six survivors, three change no output that the interface defines. The lane register
bound (``top_regs``) is never reached with an address above 4, because the ring side answers
every unlisted core address itself with status 2, which the registers run checks for 0x0205,
0x020F and 0x0215. Bit 57 of the edge entry's high SRAM word is never read back, since only
bits 17 to 0 of that word are used. The SRAM enable gating shows only while ``scan_en`` is
high, which the functional mode excludes. The other three (boundary 1's ``hold_bs`` bit, the
two-CTU count in ``lane_px``, and the result bypass of ``top_bsb``) need collisions that the
stimulus tried did not produce: a boundary result passing another in the cycle it finishes, a
statistics backlog of two CTUs, and a merge request for a row whose result is being written.
No survivor was set aside, because the analysis ran out of memory again.

Third run
---------

The whole top sign-off drew its mutants at 01:46 from the main checkout and caught 25 of 30
over all modules and 16 of 20 in control logic. Each survivor was applied to a copy of the RTL
in the build folder. Only the named instance was changed: the modules on its path were copied
under new names and the one expression was edited as the check describes it, down to the
single bit or array element where the sign-off's mutated netlist showed that (lane 2's region
for mutant 12, tag 2 of the chroma delay line for mutant 103). The bench was built with the
sign-off's Verilator command and run as, for example::

    build/m3/obj/bench +verilator+seed+1 +test=malformed +seed=6 +period_ns=0.73529

Every kill below was repeated on the sign-off's own mutated netlist with ``+signoff_mutant=N``,
and the unmutated RTL passed every run.

.. list-table::
   :header-rows: 1

   * - mutant
     - cause
     - stimulus
     - failing line on the mutated copy
   * - 12, lane 2's statistics region full flag read from lane 3
     - The whole run's bench predates commit 04a61c4. Its back-pressure log still shows the old
       phase (``outputs blocked for 5000 cycles, tile 0 has 1722 beats waiting``).
     - unchanged, commit 04a61c4
     - ``ERROR stats: packet pic 2 ctu (8,0) tile 2: field pic_num expected 2 got 0``
   * - 3, lane 1's window compares the tail width with the old beat's width
     - The wrong width counts only in the cycle after a new CTU's first beat lands, and only
       when the lane's two-cycle issue is open then. The holds of 1 to 40 cycles met that cycle
       by chance.
     - first sample beats held for 10 or 11 cycles, alternating by CTU
     - ``ERROR stats: packet pic 8 ctu (2,0) tile 1: field EO component 0 class 0 category 1
       sum expected 2267 got 643``
   * - 103, lane 2's window keeps one chroma tag at a fresh CTU start
     - Only tile 1 ever sent a narrowed header, so lane 2 never started a full-width CTU after a
       narrower one.
     - narrowed headers in tiles 1 and 2
     - ``ERROR stats: packet pic 12 ctu (4,0) tile 2: field EO component 0 class 0 category 1
       sum expected 4294964518 got 4294966430``
   * - 105, lane 1's stray decision drop condition inverted
     - No run sent a decision CTU without ``pic_start`` where a picture start is due.
     - tile 1's last decision CTU of a picture sent twice
     - ``ERROR bench: malformed CTUs: no progress for 40000 cycles, 5 records and 1 packets
       outstanding``

The kills of mutants 3, 103 and 105 held with seeds 1, 2, 3, 6 and 21. On the copy of mutant
103, lane 2's own assertion in ``lane_stats`` fires first. The check simulates the RTL without
its assertions, so that run was repeated without them to get the bench's line above.

Five survivors change nothing that the interface specification defines at the ports, and
their copies passed all twelve runs:

* 17 (``top_regs`` lane register bound 4 read as 5). The ring side decodes the same bound
  before it raises its request, and it answers every other lane address with status 2 itself.
  The core side loads the address only on that request, so the register file never sees an
  address with ``a`` above 4.
* 19 (bit 57 of the high edge entry word). Only bits 17 to 0 of that SRAM word are read back.
* 28 (``~scan_en`` stuck at 1 in a lane 3 edge SRAM enable). It shows only while ``scan_en``
  is high, which functional operation excludes. The RTL does not shift in that state, so no
  run can pass on both the RTL and the scan netlist with it.
* 90 (line buffer read without ``beat_issue`` and ``s0_top`` in lane 2). The extra reads go to
  the bank that is not being written, and their data is never taken.
* 91 (lane 3's edge-offset clock gate always open). The gated registers are pipeline data that
  the statistics take only with their valid bits, as with ``LANE_CFG`` gating off.

The mutant run on commit 69fa4aa took 367 s::

    PASS  mutants      2 of 2 items passed, 367 s
    all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
     - bench time
   * - whole sign-off, bench before commit 04a61c4
     - 25 of 30
     - 16 of 20
     - 34.1 s
   * - commit 69fa4aa
     - 27 of 30
     - 18 of 20
     - 26.7 s

The survivors were 17, 19, 28, 90 and 91, as on the copies. Neither proof of the check ran:
synthesis for the equivalence proof and for the unused-difference analysis was killed for lack
of memory (exit -9) while other runs shared the machine, so no survivor was set aside. The two
bench times were measured under different loads. The bench run with ``--only
lock,design,bench`` passed design and bench (16 of 16 items) and failed lock, because the
locked limits files now hold outline goals that this branch's copies lack.
