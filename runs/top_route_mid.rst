Top routed on the intermediate lane abstract
============================================

The top was taken to GDS against the intermediate lane abstract (277.56 x 158.76 um, its Liberty
views and GDS as the lane flow wrote them at 16:39), with the floorplan of the placement trials:
south strip 54 um, die 1,341.36 x 223.56 um, west block 196.56 um, SRAMs top-aligned in the west
block and the statistics and record pins from its west end. The netlist is the top RTL of commit
a982aa2 (38,676 cells). The tree was built with the slow-corner slew aim of 55 ps, given to the
tree builder through a trial copy of the router's clock tree hook. The lane is still being
rebuilt, so these figures are estimates.

Results
-------

Detailed routing finished with no violations after three optimisation passes. The final figures
are read from the extracted layout against the sign-off constraints (1.36 GHz).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells
     - SLVT
   * - placement
     - -43.2
     - -1,354
     - 4.1
     - 50,572
     - 11.4%
   * - clock tree
     - -109.8
     - -73,097
     - -142.0
     - 64,099
     - 9.1%
   * - global route
     - -222.1
     - -281,288
     - -15.7
     - 87,350
     - 20.8%
   * - final, extracted
     - -141.9
     - -163,417
     - 6.5
     - 93,684
     - 19.4%

Placement and the global route read setup against the 1.41 GHz repair target, the final row
against 1.36 GHz. The router's checker found no violation, and the GDS merge wrote
``build/toptrial/tmc_top/6_final.gds``.

Causes
------

Two thirds of the failing endpoints sit behind the ``tready`` inputs of the south streams::

    Startpoint: sts_tready (input port clocked by core_clk)
    Endpoint: u_srq.u_out.entry[2][250]$_DFFE_PP_
      972.0 v sts_tready (in)
     1217.7 v remap16360/Y (OR2x6_ASAP7_75t_SL)          14 loads
     1434.0 data arrival time
     -141.9   slack (VIOLATED)

The output queue of each stream (``top_outq``) pops on ``tready`` in the same cycle, so the port
enables 514 (statistics) and 1,026 (records) registers through logic, and the hold repair then put
three to five buffers on the same input. These 1,797 endpoints need the RTL to land ``tready`` in a
register first. The lanes' ``st_ready`` inputs (-100.5 ps) and the first statistics stages
(-84.6 ps) follow, then the top's scan outputs (-78.4 ps) and the reorder queue's SRAM write
data (-69.2 ps).

The extracted clock differed from the tree builder's estimate. The top's registers came at 594 to
693 ps (mean 631 ps) against 764 ps estimated with M5's wire values, and the lane pins at 337 to
366 ps, so they led by 265 to 293 ps where 351.6 ps was aimed at. Read with M7's values, the tree
of the clock stage gives 647 ps for the registers and 328 to 363 ps for the lane pins, close to
the extracted figures, so the top's clock now uses M7's values. The output queue registers of
the south streams were clocked at 529.4 and 563.5 ps with the early derate, against the 627.9 ps
mean that the port budgets count from, which is outside the 30 ps of the specification.

Not checked
-----------

Sign-off was not run, because the lane views will change. Port register skew, the flat skew
across the hierarchy and IR drop were read only as above or not at all.
