Lane datapath at four luma samples a cycle
==========================================

The first lane synthesis at ``LUMA_PER_CYCLE`` = 8 gave 116,589 cells with clock gates
(``lane_first_synthesis.rst``), above the 65,000 planned and the roughly 110,000 that one
sign-off level fits. Most of it was the classification datapath, whose adders and accumulators
scale with the samples taken a cycle.

The datapath was rebuilt for 4 samples a cycle. Each statistics accumulator is now sized to
the largest sum that a CTU can give, and the statistics packet is read out through a narrow
word mux instead of a wide shift register. A CTU takes 1,024 cycles, so
``ctu_cycles`` x ``luma_per_cycle`` stays at 4,096.

Scratch synthesis estimates at the slow corner against 680 ps (the FLOW-040 note, no clock
gates unless stated), before and after:

.. list-table::
   :header-rows: 1

   * - unit
     - cells at 8
     - cells at 4
     - slack at 4 (ps)
   * - ``lane_window``
     - 23,639
     - 22,776
     - +1
   * - ``lane_sao_eo``
     - 11,409
     - 5,111
     - +5
   * - ``lane_sao_bo``
     - 17,867
     - 8,061
     - +2
   * - ``lane_alf``
     - 20,984
     - 15,293
     - +2
   * - ``lane_stats``
     - 52,635
     - 42,105
     - +3
   * - ``lane_classify`` (all five)
     - 138,721
     - 92,341
     - +3
   * - ``lane_classify`` with clock gating
     -
     - 85,442
     - +4

The flow's synthesis of the whole lane at 4 (``make lane-synth`` on commit 9f5b53a) gives
94,854 cells, 34,211 of them registers, and 23,933 um2, against 116,589 cells at 8::

    Note: [FLOW-040] 94854 cells, 34211 of them registers, area 23932.8; the clock of 735 ps
      is missed by 33 ps, by an estimate of the layout

This is the nearest that the allowed range of ``LUMA_PER_CYCLE`` comes to the planned 65,000
cells. The registers hardly shrink, since the line-buffer window, the edge columns and the
statistics banks hold a CTU's worth of state whatever the sample rate. Four lanes and a top of
about 35,000 cells make about 415,000 cells in all, against the 290,000 planned; each level stays
inside the 110,000 cells that one sign-off run fits.

At 4 the lane bench gives ``FIGURE ctu_cycles 1024`` and the top bench the same, with the
same listed misses as at 8 and no new one (``signoff run --only lock,design,bench`` on both
levels). The lane's placed and routed figures at 4 are in the runs table. ``lane_alf`` is
written for 4 samples a cycle only; a later return to 8 would need its window rewritten.
