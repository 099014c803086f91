First top route on the rebuilt lane
===================================

The top was built from its RTL to GDS in ``build/tmc_top`` against the lane views of 18:32
(277.56 x 158.76 um, ``LUMA_PER_CYCLE`` = 4). The top RTL is the one of commit 54b4907, which
streams the edge entries through the boundary engines: 41,288 cells and 16,979 registers out of
synthesis. The floorplan is the one of the record "Top floorplan, placement and clock tree on
stand-in lanes": die 1,341.36 x 223.56 um at 6:1, a south strip of 54 um, a west
block of 196.56 um and channels of 10.8 um. The tree was built with a 55 ps slew aim, which the
tree builder takes through a trial copy of the router's clock tree hook, and with M7's wire
values for the clock. A run of the same RTL on the views of 17:39 gave the same figures to the
digit, as the lane's clock pin paths did not change.

Results
-------

Placement and the global route read setup against the 1.41 GHz repair target, the final row
against the sign-off constraints at 1.36 GHz on the extracted layout.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells
     - SLVT
   * - placement
     - -39.7
     - -495
     - -0.7
     - 53,948
     - 12.9%
   * - clock tree
     - -120.9
     - -58,194
     - -198.8
     - 67,848
     - 11.8%
   * - global route
     - -205.5
     - -220,542
     - -23.3
     - 90,208
     - 16.6%
   * - final, extracted
     - -75.1
     - -36,144
     - 4.7
     - 95,380
     - 16.0%

The global route left 2,975 tracks over the adjusted capacity, with free tracks in every gcell.
Detailed routing ended with no violations, and the GDS merge wrote ``build/tmc_top/6_final.gds``.
Against the run on the intermediate lane with the older RTL and M5's clock wire values
(record "Top routed on the intermediate lane abstract"), the final setup WNS went from -141.9 to
-75.1 ps and TNS from -163,417 to -36,144 ps.

The lanes' clock pins led the top's registers by 298 to 329 ps after extraction, against the
lane's 331.3 ps. The top's registers came at 622 ps and later (mean 662.6 ps), and the north
tile stream paths into the lanes kept 196 to 227 ps of slack.

Failing paths
-------------

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst (ps)
     - cause
   * - statistics output queue (``u_srq.u_out``)
     - 755
     - -75.1
     - ``sts_tready`` enables the queue through logic
   * - reorder queue SRAM write data and address
     - 172
     - -58.5
     - the output queue's state reaches the SRAM controls in about twelve gates
   * - record output queue (``u_merge.u_out``)
     - 916
     - -40.2
     - ``mrg_tready`` enables the queue through logic
   * - record chain stages
     - 9
     - -40.1
     - stage 2 to stage 1 across 400 um
   * - top scan outputs
     - 16
     - -14.4
     - last flop to the west edge port

At placement the worst path already ran from ``u_srq.u_out.filled`` to the SRAM of ``u_srq0``
(-39.7 ps against the -37 ps aimed at).

Port register skew
------------------

The registers on port paths were read at SS on the 17:39 run, which matches this one. Against the
mean arrival of the top's registers (662.6 ps), the north capture registers above lanes 0 and 1
came 26 to 40 ps early and those above lane 3 up to 52 ps late, and 31 of the 774 registers of
the statistics output queue up to 88 ps late. The specification allows 30 ps.

Global route west of lane 1
---------------------------

Read in the south strip west of lane 1, with the blockages of an empty route taken out, M4 was
31.3% used on average and 73.3% in its fullest gcell column (x = 108.9 um, beside the east column
of SRAMs in the west block), M6 33.0% and 58.0%. The M4 column misses the 70% of the design
review by 3.3 points.

Partial sign-off
----------------

``signoff run signoff/tmc_top.toml --only slack,clocks,electrical,sdc,constrained,exceptions``
was stopped after 50 minutes, with slack and electrical reported and the other checks still
running::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: sts_tready
    FAIL  slack        29 of 36 items passed
            fail setup/func/SS: -0.06335 ns, g_link[1].u_near.out_data[17]$_DFFE_PP_/QN to
              u_srq.u_srq1.u_mem/wd_in[241]; 911 of 36263 endpoints miss
            fail hold/func/SS: -0.004753 ns, sts_tready to u_srq.u_out.entry[2][243]$_DFFE_PP_/D
            fail min_period/func/SS: -0.009579 ns, u_lane0/core_clk
            fail hold/shift/SS: -0.39015 ns, scan_en to u_srq.u_out.entry[2][244]$_DFFE_PP_/SE;
              1833 of 53293 endpoints miss

The minimum period is the lane's own (740.3 ps in its timing model). The shift-mode hold misses
from ``scan_en`` are not seen by the flow, which repairs the functional mode only.

Second run on the output queues read by index
---------------------------------------------

The flow was run again from synthesis on the RTL of commit dd6450b, whose output queues move a
read index on ``tready`` instead of shifting their entries, and on the lane views of 19:30
(same outline, insertion 346.4 ps). This run is the one in ``build/tmc_top`` now.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells
     - SLVT
   * - placement
     - 5.6
     - 0
     - 2.8
     - 53,905
     - 13.2%
   * - clock tree
     - -84.1
     - -15,031
     - -156.4
     - 67,570
     - 10.7%
   * - global route
     - -172.5
     - -120,694
     - -91.3
     - 81,001
     - 19.6%
   * - final, extracted
     - -165.0
     - -30,843
     - 0.7
     - 93,209
     - 17.3%

Placement now meets its aim, the output queues no longer fail, and the global route left 568
tracks over the adjusted capacity. Detailed routing again ended with no violations. The worst
paths moved to the reorder queue's SRAM inputs (450 endpoints, -165.0 ps)::

    Startpoint: g_link[1].u_near.out_valid$_DFFE_PP_
    Endpoint: u_srq.u_srq0.u_mem
      719.6 clock network delay (propagated)
     1605.8 v hold55662/Y (BUFx2_ASAP7_75t_R)
      752.6 clock network delay (propagated)
     -165.0 slack (VIOLATED)

The path carries fifteen hold buffers, about 430 ps. The SRAMs hang on leaf nets of the tree, and the
latest clock pins of the top came at 885 ps against the registers' mean of 759.7 ps. A late SRAM
clock would explain that much hold delay at its inputs, but the SRAM pins were not read alone. Hanging the SRAMs where the tree meets the registers' mean is the next step.
The merge's beat logic (-100.1 ps), the statistics links (-80.2 ps), the record chain (-74.4 ps)
and ``sts_tdata`` (-62.5 ps) follow. The lane pins led the top's registers by 322 to 338 ps after
extraction, against the lane's 346.4 ps.

Not met and not checked
-----------------------

Setup is not met at 1.36 GHz in either run. The partial sign-off, the port register skew and
the global-route usage above were read on the first run and were not repeated on the second.
The port register skew misses the 30 ps of the specification. The clock, SDC, constraint and exception checks of the sign-off command did not
finish. The flat timing across the hierarchy, IR drop, DRC and LVS were not run.
