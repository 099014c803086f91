Lane first routes
=================

The lane went through the whole flow three times while its RTL was still being written, each
time from a fresh synthesis of the RTL as it stood. Figures are at the sign-off constraints
(1.36 GHz, SS with 5% OCV for setup, FF for hold) after extraction, unless a row says otherwise.
Logs are in ``build/tmc_lane/logs``.

First route
-----------

Global route met its capacity, and detailed routing ended clean::

    [INFO GRT-9010] 44 gcell edges exceed the adjusted capacity by 44 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.

Hold failed at the fast corner by 14.0 ps, into the line buffer's write data::

    u_classify.u_window.s0_data[64]$_DFFE_PP_/CLK   163.4 clock network delay
    u_classify.u_window.u_lb0.u_mem/clk             251.9 clock network delay
      50.0  library hold time
     -14.0  slack (VIOLATED)

The SRAM's clock pin hangs on the nearest leaf of the register tree, but its wire to the pin
at the top of the macro is long, and the estimate before routing put it 14 ps short of the
extracted figure, past the 10 ps hold margin.

Fix
---

The route stage now repairs hold and setup on the extracted wires and routes the changes again
(``tools/hooks/route.tcl``). The second run closed hold (+3.9 ps). For the third run the lane's
north pins were spread, decisions over the west half and samples over the east half in bit
order, since the top's route trial showed that the packed pin groups crowded the top's skid
buffers into 24.5 um. The hold margin went from 10 to 6 ps, the 4 to 6 ps by which flat timing
at the top reads a block's hold worse, which cut the hold buffers at the tree from 12,092 to
6,972. The outline was fixed at 7,600 sites.

.. list-table::
   :header-rows: 1

   * - figure
     - first
     - second
     - third
   * - flops
     - 33,815
     - 35,136
     - 35,137
   * - placed setup WNS
     - -129.7 ps
     - -101.8 ps
     - -44.0 ps
   * - final setup WNS
     - -163.8 ps
     - -100.9 ps
     - -74.3 ps
   * - final setup TNS
     - -136.6 ns
     - -63.4 ns
     - -11.5 ns
   * - final hold WNS
     - -14.0 ps
     - +3.9 ps
     - +7.2 ps
   * - router violations
     - 0
     - 0
     - 0
   * - cells
     - 192,465
     - 192,872
     - 188,440
   * - cell area
     - 28,309 um2
     - 28,476 um2
     - 27,948 um2
   * - SLVT
     - 14.4%
     - 8.9%
     - 9.0%

The setup figures fall with the RTL drops as much as with the flow changes, so the table does not
tell one from the other.

What still fails
----------------

In the third run 533 endpoints fail setup: 198 in ``u_alf``, 108 in ``u_sao_bo``, 70 in
``u_stats``, 43 in ``u_sao_eo``, 105 at top-level registers and ports. The worst paths break
the plan's rule that every input lands in a register and every output leaves one, and they
cross the lane from edge to edge::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: dec_tready (output port clocked by core_clk)
      -123.0   slack (VIOLATED)          (after the tree, against the 1.41 GHz aim)
    Startpoint: reg_in_valid (input port clocked by core_clk)
    Endpoint: u_ctl.out_q[40]$_SDFFE_PP0P_
      -117.2   slack (VIOLATED)

In the second run the worst path was ``st_ready`` through 22 levels of logic into
``u_stats.st_data``. These went back to the RTL owners.

Unchecked
---------

The sign-off command has not been run on these layouts beyond ``--early`` on a placed DEF
(placement, constrained and exceptions pass; sdc fails for want of the lane's
``[[timing.port]]`` entries). Port-register skew, clock-pin slew at typical, IR drop, DRC and
LVS of the GDS are not measured yet. Clock latency spread over all register and SRAM clock
pins is 173.5 ps at SS and 125.1 ps at FF, early against late with derates and without CRPR.
The tree builder reports its own skew as 24.3 ps.
