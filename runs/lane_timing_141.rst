Routed levels at 1.41 GHz before the ECO
========================================

The clock raise to 1.41 GHz (709.22 ps) is to be made by ECO rounds on the routed databases,
which may touch at most 3% of a level's standard cells. Before the first round, each routed level
was timed at the raised period to see whether that limit can hold. Each run reads the routed
database with the SPEF that the flow wrote next to it and the level's functional constraints with
``CORE_PERIOD=709.22``. Setup and hold are timed at the slow and fast corners with the 5% derates.
A cell counts as on a failing path when one of its pins has negative slack at either corner.
Clock-tree cells are left out because the ECO may not touch them. Taps, fill and decap are not
counted as standard cells.

You can repeat the runs with::

    make lane-timing-141 top-timing-141

Each writes ``own/timing_141.rpt`` in the level's build folder, with the failing cells and their
slack in ``timing_141.cells`` beside it. ``make timing-141-bad`` must fail twice, on a 48-buffer
chain whose 50 failing cells exceed the limit and on the same case without its SPEF.

Inputs
------

.. list-table::
   :header-rows: 1

   * - level
     - database
     - written
     - standard cells
     - limit (3%)
   * - tmc_lane
     - ``build/tmc_lane/6_final.odb``
     - 18:49:56, SPEF 18:49:58
     - 118,806
     - 3,564
   * - tmc_top
     - ``build/tmc_top/6_final.odb``
     - 18:55:29, SPEF 18:55:32
     - 95,380
     - 2,861

The lane database is the one of run ``lane_flow_lpc4_second``. It was routed under the
constraints of commit 0833a15, before the register-chain budget was split by direction, and it
was the newest lane database when these runs were made. The lane is being rebuilt under the new
budget, so its figures must be taken again on the new database. The top database was routed
against the lane views of 18:50 and is the same file as ``build/toptrial/tmc_top/6_final.odb``.

Results
-------

.. list-table::
   :header-rows: 1

   * - level, period
     - setup WNS (ps)
     - setup TNS (ps)
     - failing ends
     - hold WNS (ps)
     - cells on failing paths
     - result
   * - lane, 735.29 ps
     - -125.7
     - -3,159
     - 52
     - 7.8
     - 199 (0.17%)
     - within
   * - lane, 709.22 ps
     - -131.0
     - -3,815
     - 87
     - 7.8
     - 390 (0.33%)
     - within
   * - top, 735.29 ps
     - -58.5
     - -15,968
     - 869
     - -9.7
     - 5,311 (5.57%)
     - over
   * - top, 709.22 ps
     - -84.6
     - -35,876
     - 1,598
     - -9.7
     - 8,663 (9.08%)
     - over

Setup figures are at the slow corner and the failing ends count setup at the slow corner. Hold is
the worse of the two corners. The lane also fails setup at the fast corner (27 ends at 709.22 ps,
-43.4 ps). The 735.29 ps rows are the same script with ``ECO_PERIOD=735.29``.

Lane
----

The lane is well inside its limit::

    cells on failing paths                                  390 (0.33%)
    of these, on the worst path to a failing endpoint       322
    clock-tree cells on failing paths, left out              61
    result PASS, 390 cells on failing paths are within the limit of 3564

Of the 87 failing ends, 47 are ``reg_out_data`` outputs fed from ``u_ctl``, and 35 start at
``core_rst_n``. The outputs fail because the new budget keeps only 20% of the period inside the
lane on the register chain's output, where the database was repaired for 35%::

    Startpoint: u_ctl.out_q[33]$_SDFFE_PP0P_
    Endpoint: reg_out_data[33] (output port clocked by core_clk)
      444.7 v u_ctl.out_q[33]$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_SL)
      573.0 ^ output7593/Y (BUFx2_ASAP7_75t_SL)
     -567.4  output external delay
     -131.0   slack (VIOLATED)

Under the constraints that the database was built with, the lane reads -79.4 ps at 735.29 ps
(sign-off read -72 ps on it) and -88.5 ps at 709.22 ps, with 100 failing ends and 659 cells
(0.55%) on failing paths. Port budgets are shares of the period, so the raise costs the port
paths only the share that stays inside the lane, about 9 ps.

Top
---

The top is over its limit already at 1.36 GHz, and at 1.41 GHz by three times::

    setup  slow        -84.6     -35876               1598
    hold   slow         -9.7        -25                  4
    cells on failing paths                                 8663 (9.08%)
    result FAIL, 8663 cells on failing paths exceed the limit of 2861 (3.0% of 95380 standard
    cells), so the ECO cannot close 709.22 ps as scoped

Of the 1,598 failing ends, 1,292 start at the south ready inputs (751 at ``sts_tready`` and 541
at ``mrg_tready``) and end in the entries of the two output queues (``u_srq.u_out`` and
``u_merge.u_out``). This is the cause named in the run record "Top routed on the intermediate
lane abstract" (Causes). The ready inputs keep 55% of the period inside the top, so the raise
takes about 14 ps from each of these paths and pulls in another 729 ends. The worst path is a
register path, from ``g_link[1].u_near.out_valid`` to the write data of a statistics reorder
SRAM, and it passes five hold buffers in front of the SRAM pin::

    Startpoint: g_link[1].u_near.out_valid$_DFFE_PP_
    Endpoint: u_srq.u_srq1.u_mem
      759.5 ^ g_link[1].u_near.out_valid$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     1287.9 v _050057_/Y (AO221x1_ASAP7_75t_L)
     1465.2 v hold60975/Y (BUFx2_ASAP7_75t_R)
     1467.5 v u_srq.u_srq1.u_mem/wd_in[205] (fakeram7_256x256)
      -84.6   slack (VIOLATED)

The next largest groups start in ``u_srq`` (115) and ``g_far[3]`` (83). An ECO limited to 3% cannot
repair this, and the ready paths must be closed in the base revision before the clock raise can be
scoped for the top.

Hold fails at the slow corner on four ends of ``u_srq.u_out.entry`` (-9.7 ps, 37 cells), at both
periods, and meets at the fast corner.

Not checked
-----------

* Sign-off was not run at 709.22 ps. These figures come from the router's timer, in one session
  with both corners loaded, where sign-off times each corner in a session of its own.
* The port budgets count from the register nearest the mean clock arrival, and that choice
  depends on whether the parasitics are read before the constraints. The script reads them first,
  as sign-off extracts before it reads the constraints. Read the other way round, the lane reads
  -120.9 ps at 709.22 ps instead of -131.0 ps. The flow's own final report reads the
  constraints before any parasitics and gives -83.8 ps at 735.29 ps, where this script reads
  -79.4 ps under the same constraints.
* The count is of cells on failing paths, not of the cells that a repair will change. A repair
  may touch fewer, and buffers that it adds or side loads that it resizes are not in the count.
