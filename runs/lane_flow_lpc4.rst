Lane flow at four luma samples a cycle
======================================

The lane at ``LUMA_PER_CYCLE`` = 4 went through the whole flow four times, on the outline of
the record "Lane outline at four luma samples a cycle" and with the fixes of "Lane scan check
and clock-gate test enables". The lane RTL is that of commit 59d6c13, and the third and fourth
passes have the constraints of commit aaea151. Synthesis gave 95,543 cells, 34,383 registers
and 2,200 clock gates, and its estimate missed the 735 ps clock by 28 ps. The flow's stage
figures are against the 1.41 GHz aim (709.22 ps) up to global route, and against the sign-off
constraints (1.36 GHz) with extracted wires at the final stage. Logs are in
``build/tmc_lane/logs``.

.. list-table::
   :header-rows: 1

   * - stage
     - first pass
     - second pass
   * - placement, setup WNS / TNS
     - -35.9 ps / -68 ps
     - -42.4 ps / -42 ps
   * - clock tree, setup WNS / TNS
     - -104.9 ps / -3,795 ps
     - -111.8 ps / -7,071 ps
   * - global route, setup WNS / TNS
     - -103.0 ps / -4,865 ps
     - -112.9 ps / -9,050 ps
   * - global route, edges over the derated capacity
     - 225
     - 213
   * - detailed route, violations
     - 0
     - 0
   * - final, setup WNS / TNS (sign-off constraints)
     - -58.4 ps / -1,617 ps
     - -83.8 ps / -4,772 ps
   * - final, hold WNS at the fast corner
     - +4.9 ps
     - +8.0 ps
   * - final cells, cell area, utilisation
     - 120,131, 21,853 um2, 67.9%
     - 118,806, 21,717 um2, 67.6%
   * - SLVT
     - 9.3%
     - 7.8%

Every global-route edge over its derated capacity still had free tracks, and the tightest spot
(108% of what detailed routing can fill, 0.5% of the die over 100%) lies at the pins of the
record queue SRAMs. Detailed routing ended clean in both passes.

Setup repair stopping early
---------------------------

Placement repair took the target as out of reach, because two port paths that no repair can
meet ran ahead of all others::

    [INFO RSZ-9960] The target was taken to be out of reach: ...
    [INFO RSZ-9945] The repair goes by the worst end, so some of the 78 ends that miss may be within reach.

The router's session hook now has repair close every end that can meet
(``set_opt_config -close_reachable 1``). On the same netlist the placed TNS fell from -610 ps to
-95 ps, and only the two port paths were left.

SRAM clocks
-----------

Sign-off failed the clocks check on the first pass::

    fail port_skew/func/SS/core_clk: 0.058155 ns (at most 0.036764), u_dec.cbf_acc[169]$_SDFFE_PP0P_/CLK at 0.3788, mean 0.3207; 10 of 2450 port registers over
    fail slew/func/TT: 164.06 ps (at most 60), u_dec.cbf_acc[169]$_SDFFE_PP0P_/CLK; 37 of 34383 pins over

Both record queue SRAMs had been hung on the same leaf net, driven by a ``BUFx4``, so that net
carried two SRAM clock pins and a 53 um wire besides its 10 registers. ``clock.tcl`` now gives
each SRAM a buffer of its own, of the leaf buffer's size and on the leaf buffer's input, so that
the SRAM is clocked with the registers and no leaf net carries an SRAM.

Register to port paths
----------------------

The register chain output ``reg_out_data`` leaves ``u_ctl.out_q`` through the port buffer, but
the register was an ``SDFHx1`` driving 9 fF at 122 ps of slew, and 20 outputs missed by up to
32.6 ps. Repair may now size the scan flops (``SDFH*``, not the falling-edge ``SDFL*``). In the
second pass one output missed, by 5.4 ps.

Figures from sign-off
---------------------

``signoff run signoff/tmc_lane.toml --only slack,clocks,electrical,sdc,constrained,exceptions,placement,macros,grid,routing``
on the final DEF of the first, second and fourth pass:

.. list-table::
   :header-rows: 1

   * - check
     - first pass
     - second pass
     - fourth pass
   * - placement, grid, macros, electrical, routing, sdc, constrained, exceptions
     - pass
     - pass
     - pass
   * - slack
     - fail, setup -53.9 ps, 40 endpoints
     - fail, setup -72.0 ps, 89 endpoints
     - pass, setup +0.9 ps
   * - hold slack
     - +1.7 ps
     - +7.9 ps
     - +8.1 ps
   * - clocks
     - fail, port skew 58.2 ps, clock slew 164 ps
     - pass, port skew 16.0 ps, clock slew 27.8 ps
     - pass, port skew 33.6 ps, clock slew 27.1 ps
   * - clock skew over all registers
     - 77.0 ps
     - 36.7 ps
     - 48.7 ps

Sign-off allows port registers 36.8 ps from the mean (5% of the period). On the fourth pass
``u_stats.st_valid`` is 33.6 ps late at SS, past the 30 ps of the specification by 3.6 ps.
``signoff run --only antenna,drc,lvs`` on the second pass passed LVS and DRC (the deck on 90 of
448 windows), and the kit has no antenna rules.

Insertion delay (sign-off's mean clock arrival at the registers, for the top's trunk):

.. list-table::
   :header-rows: 1

   * - corner
     - first pass
     - second pass
     - fourth pass
   * - SS
     - 320.7 ps
     - 344.8 ps
     - 348.1 ps
   * - TT
     - 233.0 ps
     - 252.0 ps
     - 255.5 ps
   * - FF
     - 183.9 ps
     - 199.7 ps
     - 203.7 ps

Register chain budget and pins
------------------------------

After the second pass the register chain's budget was split by direction (commit aaea151): the
input side keeps 50% of the period inside the lane and the output side 20%. With the same flow
the reg_in paths met, but 47 of the 49 chain outputs failed, by up to 67.2 ps in the flow's
timing, because ``u_ctl.out_q`` stood between ``reg_in`` in the west stretch and ``reg_out``
in the east stretch, with the record queue between them. The chain's ports now stand side by
side in the west stretch, between the edge column and the records, so that the output register
can sit at its pins.

.. list-table::
   :header-rows: 1

   * - stage
     - third pass (split budget)
     - fourth pass (chain ports together)
   * - placement, setup WNS / TNS
     - -57.9 ps / -489 ps
     - -53.1 ps / -53 ps
   * - clock tree, setup WNS / TNS
     - -110.6 ps / -2,016 ps
     - -121.8 ps / -2,501 ps
   * - global route, setup WNS / TNS
     - -118.9 ps / -5,258 ps
     - -77.8 ps / -1,024 ps
   * - global route, edges over the derated capacity
     - 50
     - 129
   * - detailed route, violations
     - 0
     - 0
   * - final, setup WNS / TNS (sign-off constraints)
     - -67.2 ps / -1,162 ps
     - -20.2 ps / -27 ps
   * - final, hold WNS at the fast corner
     - +8.1 ps
     - +8.1 ps
   * - final cells, cell area, utilisation
     - 123,245, 22,179 um2, 68.7%
     - 116,554, 21,611 um2, 67.4%

The cost falls outside the lane. The chain's wire from one lane to the next grows from about
136 um to about 280 um, and the 30% of the period that the budget leaves outside must now cover
it. The top's flat timing has not checked that yet.

Port paths of the second pass
-----------------------------

On the second pass sign-off's setup misses were all but one on the register chain, where an
input passes logic before it lands in a register:

.. list-table::
   :header-rows: 1

   * - path
     - ends
     - worst slack
   * - ``reg_in_data`` to ``u_ctl.out_q``, ``u_ctl.status``, ``u_ctl.scratch``
     - 81
     - -72.0 ps
   * - ``reg_in_data``, ``reg_in_valid`` to the enables of the ``u_ctl`` clock gates
     - 7
     - -37.9 ps
   * - ``u_sao_eo.eo_chroma_first`` to ``u_stats.chroma_low[26][11]``
     - 1
     - -2.4 ps

The message is decoded (address match, hop count, read mux) before it lands, and a clock gate's
clock pin comes about 50 ps before that of its registers. The split budget and the chain ports
side by side (above) met all of them. Hold repair had also put buffers on some (on ``reg_in``
to ``u_ctl`` a ``BUFx2`` drove the decode net of 25 loads and added 80 ps).

Closest paths
-------------

On the fourth pass sign-off meets setup by 0.9 ps and hold by 8.1 ps. The closest ends, at
SS in ``func``:

.. list-table::
   :header-rows: 1

   * - path
     - sign-off slack
     - flow's slack
   * - ``u_sao_eo.eo_chroma_first`` to ``u_stats.chroma_low[6][13]``, one flag fanned out to
       every chroma accumulator
     - +0.9 ps
     - -2.9 ps
   * - ``st_ready`` straight into the enable of ``u_stats.u_cg_shadow``
     - +1.5 ps
     - -4.0 ps
   * - ``core_rst_n`` through gates to ``dec_tready``, from the south edge to the north edge
     - +33.0 ps
     - -20.2 ps

These three break the plan's rule that ports land in and leave from registers, or fan one
register out across units, and they move by tens of ps from run to run. They went to the RTL
owners.

Not run
-------

drc and lvs were not run on the fourth pass, and equiv, gatesim, power and ir on none. The scan
chains were not simulated.
