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
