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
