Lane first synthesis and outline
================================

The lane RTL as it first compiled (all units, ``LUMA_PER_CYCLE`` = 8) was synthesized at the
slow corner with scan-ready flops, registers kept as written and SLVT priced up, and then taken
through floorplan and placement with repair against the 1.41 GHz aim. Logs are in
``build/tmc_lane/logs/1_synth.log`` and ``3_place.log``.

Synthesis
---------

::

    Note: [FLOW-040] 165423 cells, 33727 of them registers, area 30542.2; the clock of 735 ps
      is missed by 399 ps, by an estimate of the layout
    Note: [FLOW-046] the latest path runs from u_classify.u_alf.l1_odd_row$_DFFE_PP_/QN to
      u_classify.u_alf.l2_contribution[0][2][14]$_DFFE_PP_/D

The count is 2.5 times the plan's 65,000 cells, and above the 110,000 cells that the sign-off
command fits on this machine. Of the cells, 14,928 are SLVT (9.0%), 20,490 LVT and 129,999 RVT.
The flops are 33,727 plain ``DFFHQNx1/x2/x3`` cells, all with a scan twin, and the 8 clock
gates of ``rtl/common/tmc_cg.sv`` are kept.

Outline
-------

The floorplan stage sums the cells as they stand after the scan swap (25,838 um2) and the six
SRAMs (7,326 um2). At 62% over 484 rows (130.68 um) the core is 409.3 um wide, rounded up to
7,600 sites. The outline is now fixed in ``flow/tmc_lane/setup.tcl``:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 410.40 x 130.68 um, 53,631 um2
   * - die
     - 412.56 x 132.84 um (1.08 um margins)
   * - starting utilisation
     - 61.8%, cells with scan flops and SRAMs over the core

Later RTL drops moved the figure between 25,099 and 25,838 um2, so the fixed outline stays
within 61.5% and 62.0% at the floorplan.

Placement
---------

Placement with repair reached a worst slack of -253.3 ps against the aim, -227.2 ps against
the sign-off constraints (SS, 5% OCV, 22.1 ps uncertainty), with 186,209 cells. The failing
endpoints at sign-off, by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - failing endpoints
   * - ``u_classify.u_stats``
     - 2,163
   * - ``u_classify.u_alf``
     - 1,460
   * - ``u_classify.u_sao_bo``
     - 377
   * - ``u_classify.u_sao_eo``
     - 185
   * - ``u_classify.u_window``
     - 50
   * - output ports and top-level registers
     - 117
   * - ``u_ingress.u_seq``, ``u_dec.u_edl``
     - 11

The misses are logic depth in the RTL, which repair cannot make up. They went back to the RTL
owners. Nothing was changed in the flow for them.
