Hand-off constraints read in a fresh timer
==========================================

The hand-off views of release 1.0 held copies of the project's constraints. Each of them
sources the sign-off command's budget procedures from its installation to find the port
budgets' reference register, so a timer without that installation stops at the first port
delay. The views' constraints are now written from the routed database of each level, mode and
revision by ``flow/lib/view_sdc.tcl`` (integration notes, section Constraints of the views),
and ``make views-check`` reads them in OpenSTA with nothing else installed.

Method
------

The check ran on views collected by ``scripts/handoff.sh`` from the layouts of the release
runs, with the newly written constraints, and compared each slack with the figures of the
release sign-off run of the same configuration (``VIEWS_SIGNOFF_PREFIX=rel_``). The views'
netlists, SPEF, LEF and Liberty have the same SHA-256 as those of release 1.0. Each view was
timed in one OpenSTA session for each mode and corner, with the kit's Liberty of that corner,
the SRAMs' Liberty and, at the top, the lanes' timing models of the same revision. It was timed
twice:

* A, with the parasitics that sign-off extracted, limit 5 ps;
* B, with the view's own SPEF, limit 2% of the mode's period (14.71 ps and 14.18 ps in the
  functional mode, 200 ps in scan shift).

On the 1.41 GHz lane's functional mode at SS, timing A gives sign-off's setup and hold slack to
the femtosecond (11.382 and 19.588 ps). The remaining differences in A come from the reference
register. The view takes the one nearest the mean
arrival at all three corners, sign-off the one nearest at each corner alone, and port paths
move by the difference of their arrivals.

Results
-------

Worst slack of sign-off, and the view's difference from it in A and B.

1.36 GHz revision, in ps

========  =====  ======  ========  =======  =======  ========  =======  =======
level     mode   corner  setup     A        B        hold      A        B
========  =====  ======  ========  =======  =======  ========  =======  =======
tmc_lane  func   SS         24.56    -0.96    +2.53     16.66    +0.00    +0.42
tmc_lane  func   TT         74.57    +3.13    +1.32      9.08    +0.00    +0.31
tmc_lane  func   FF         85.94    +2.31    +1.00      4.47    +0.00    +0.21
tmc_lane  shift  SS        501.95    -0.96   -43.76     16.66    +0.00    +0.42
tmc_lane  shift  TT       1238.87    -3.13   -28.99      9.08    +0.00    +0.31
tmc_lane  shift  FF       1649.14    -2.31   -18.64      4.47    +0.00    +0.21
tmc_top   func   SS          6.31    +0.54    -4.65     35.40    +0.00    -0.18
tmc_top   func   TT        105.10    +0.47    +5.79     21.46    +0.00    -0.74
tmc_top   func   FF        155.94    -1.84    +3.52     10.32    -0.33    +1.72
tmc_top   shift  SS        210.49    +0.00   -10.84     35.40    +0.00    -0.18
tmc_top   shift  TT        376.48    +0.00    -7.44     21.46    +0.00    -0.74
tmc_top   shift  FF        466.99    +0.00    -4.59     10.32    -0.33    +1.72
========  =====  ======  ========  =======  =======  ========  =======  =======

1.41 GHz revision, in ps

========  =====  ======  ========  =======  =======  ========  =======  =======
level     mode   corner  setup     A        B        hold      A        B
========  =====  ======  ========  =======  =======  ========  =======  =======
tmc_lane  func   SS         11.38    +0.00    -5.59     19.59    +0.00    -0.19
tmc_lane  func   TT         70.12    +3.13    +1.32     12.72    +0.00    +0.15
tmc_lane  func   FF         81.18    +2.63    +1.33      7.73    +0.00    +0.12
tmc_lane  shift  SS        501.95    -0.96   -43.76     19.59    +0.00    -0.19
tmc_lane  shift  TT       1238.87    -3.13   -28.99     12.72    +0.00    +0.15
tmc_lane  shift  FF       1649.46    -2.63   -18.96      7.73    +0.00    +0.12
tmc_top   func   SS          0.53    +0.54    +4.36     35.40    +0.00    -0.22
tmc_top   func   TT         97.28    +0.26    +3.92     21.46    +0.00    -0.77
tmc_top   func   FF        145.01    -0.94    +4.88      2.20    +0.54    +6.86
tmc_top   shift  SS        210.49    +0.00   -10.84     35.40    +0.00    -0.22
tmc_top   shift  TT        376.48    +0.00    -7.44     21.46    +0.00    -0.77
tmc_top   shift  FF        466.99    +0.00    -4.59      2.20    +0.54    +6.86
========  =====  ======  ========  =======  =======  ========  =======  =======

Every one of the 96 slacks lies within its limit, and all eight checks pass. The largest
difference in A is 3.13 ps (the lane's functional setup at TT in both revisions, a port path),
and every hold figure of the lane agrees to 0.01 ps.

The differences in B come from the extraction. The flow's SPEF is written by the router, and
sign-off extracts again with its own via resistances. On the lane's worst setup path at SS,
every stage of the data path is 1 to 3 ps slower with the view's SPEF, 7.4 ps in all. The scan
enable's 2 ns distribution to the lane's clock gates is about 43 ps slower, 2% of its delay.

Time and memory
---------------

Each session took 44 to 75 s and at most 1.5 GB, the top's no more than the lane's, because the
top reads each lane as a timing model. With 2 sessions at a time (the machine was shared), one
level of one revision took 4.8 to 6.4 minutes for both timings, and the four views 22 minutes. ``make views`` writes the eight
constraint files in 37 s with 4 jobs, 9 s and 1.8 GB for the top's.

Bad inputs
----------

``make views-check-bad`` timed the 1.41 GHz lane's functional mode at SS with a copy of its
constraints whose setup uncertainty is 51.3 ps instead of 21.3 ps:

.. code-block:: text

   func   SS  setup       11.38     -18.62   -30.00     5.00  OVER
   func   SS  hold        19.59      19.59    +0.00     5.00  ok
   result FAIL, 1 problems
   own: views-check failed the changed constraint, as it must

It also fails an empty view folder (``cannot read``) before any session starts.

Open
----

* The views' SPEF is not the one that sign-off timed. Taken as it is, it gives the 1.41 GHz top
  6.9 ps more hold slack at FF than sign-off, and the 1.41 GHz lane 5.6 ps less setup slack at SS.
* The sign-off command times with a copy of the sequential Liberty in which it removed the
  ``when`` condition of the clock gate's arc. The check reads the kit's own Liberty, and the
  figures agree, so no gate of these layouts depends on it.
* The check does not judge the unannotated drivers that the timer reports (61 in the lane,
  565 at the top, the same with either SPEF), nor slew, capacitance or the number of
  unconstrained endpoints.
