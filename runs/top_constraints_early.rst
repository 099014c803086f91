Constraints, early check on trial netlists
==========================================

The four SDC files were read by the sign-off command in early mode, in both modes, before any
netlist of the real RTL existed. The lane was a trial netlist with the lane's ports and its six
SRAMs (3,435 cells). The top was a trial netlist with the top's ports, a flattened copy of that
lane in each slot and the SRAM wrappers (14,583 cells). Neither netlist is committed.

Cause and fix
-------------

The first lane run failed only because the lane configuration names no port budgets::

    fail input_delay/func: core_rst_n, dec_tdata[0], dec_tdata[100] and 514 more:
      no [[timing.port]] gives input_ns (the SDC has [0, 0.1838] ns as written at SS)
    fail driver/func: core_clk, core_rst_n, dec_tdata[0] and 577 more: driven by
      BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver

The lane's budgets are derived from the top's in the lane SDC and need not be locked, so the lane
configuration must list them. With the entries below added to a trial copy of the configuration,
every check that an early run makes passed.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget outside the lane
   * - ``dec_*`` and ``smp_*`` inputs
     - func
     - input 40%
   * - ``dec_tready``, ``smp_tready``
     - func
     - output 40%
   * - ``rec_grant*``, ``st_ready``, ``edgel_ready``, ``edger_ready``
     - func
     - input 35%
   * - ``rec_*``, ``st_*``, ``edgel_*``, ``edger_*`` outputs
     - func
     - output 35%
   * - ``reg_in_*``, ``reg_out_*``
     - func
     - 65% both ways
   * - ``core_rst_n``
     - func
     - input 25%
   * - ``scan_en``
     - shift
     - input 70%
   * - every other port
     - both
     - input 25%, output 35%, driver ``BUFx4_ASAP7_75t_R``, load 5 fF

The top's early run failed one item, the 5% derate on the lanes' SRAMs::

    fail derate/func: u_lane0.u_lb0.u_mem, u_lane1.u_lb0.u_mem, ... derated 5%, with a
      typical view only (at least 10% each way)

That failure belongs to the trial netlist, which flattens the lanes. In the real top the lanes
are hardened blocks, and their SRAMs are derated in the lane SDC.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - lock
     - sdc
     - constrained
     - exceptions
   * - lane, configuration as it stands
     - pass
     - fail, 12 of 20
     - pass, 19 of 19
     - pass, 3 of 3
   * - lane, with the port entries
     - pass
     - pass, 20 of 20
     - pass, 19 of 19
     - pass, 3 of 3
   * - lane RTL as it stands (164,601 cells), with the port entries
     - pass
     - pass, 20 of 20
     - pass, 19 of 19
     - pass, 3 of 3
   * - top, trial netlist with flat lanes
     - pass
     - fail, 21 of 23
     - pass, 19 of 19
     - pass, 3 of 3

In the top, the crossings carry ``max_delays_ns=0.7`` and cover 264 endpoints. The real top RTL
registers both resets in their own domain before they cross (``u_rst.ring_reset_n`` into
``u_ring_ready_sync``), so every crossing starts at a register and the register-based bounds
cover it. A port wired straight into the other domain's synchroniser could not meet the bound,
because OpenSTA adds the port's 5 ns input delay to the arrival of a ``set_max_delay`` path.

Not checked
-----------

The top was not run on its real RTL, because ``top_merge`` does not exist yet and the top
configuration reads the lane RTL. Slack, clock latency and the reference pins of the port budgets
are judged only by a whole run after the clock tree.
