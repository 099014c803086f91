Top hold on the reset input
===========================

The whole top sign-off of commit 4beae29 failed slack on one path, at FF in both modes:

.. code-block:: text

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: u_rst.core_rst_q$_DFF_P_
     0.4030   clock network delay, reference u_merge.g_word[3].word_q[7]
     0.4907   data arrival time
     0.4783 ^ u_rst.core_rst_q$_DFF_P_/CLK
     0.4931   data required time
    -0.0024   slack (VIOLATED)

Cause
-----

The input budget of ``core_rst_n`` counts from the register nearest the mean clock arrival,
with a minimum input delay of 0. The first reset register hangs on a branch of the tree whose
delay is mostly wire, while the reference register sits behind a clock gate with more cells.
The two scale differently between the corners. In the flow's timing of the routed top the
reset register is clocked 83 ps before the reference at SS and 75 ps after it at FF. The same path thus has setup room at SS and very
little hold room at FF.

The flow repairs setup against the 1.41 GHz period (48.17 ps of setup uncertainty in place of
22.1 ps). At that aim the path had no setup room for a hold buffer, so the routed repair left
it at +3.1 ps (``RSZ-0064``, one endpoint), and the final report read +3.3 ps against the
sign-off's -2.4 ps.

Fix
---

The top now asks the routed repair for a second pass at the sign-off clock
(``repair_hold_at_signoff`` in the top's settings). After the first repair the constraints
are read again as signed off, and hold is repaired at the same 10 ps margin with setup kept
met at 1.36 GHz. The lane does not use the pass, because its hold is met with margin.

Results
-------

Side build ``/var/cache/floatstone-tmc/top_hold`` of commit 674c2e6 (the lane of the clean
build of commit 4beae29), timing group of the sign-off (``signoff run --only timing``):

.. list-table::
   :header-rows: 1

   * - figure
     - commit 4beae29 (whole run)
     - commit 674c2e6 (timing group)
   * - hold at FF, worst
     - -2.4 ps, ``core_rst_n``
     - +10.3 ps
   * - func setup at SS, worst
     - +5.8 ps
     - +6.3 ps
   * - flow's final report, setup / hold
     - +17.5 / +3.3 ps
     - +8.9 / +10.4 ps
   * - hold buffers added by the second pass
     - none
     - 623
   * - top cells after routing
     - 101,321
     - 101,944

The second pass took 10.6 ps from the flow's own setup figure, but none from sign-off's worst
setup path. Its buffers use setup room that exists only at 1.36 GHz, so they add to the work of
the 1.41 GHz rounds on the top. The whole top sign-off of the clean ``make signoff`` run is the
figure of record (``runs/signoff_clean.rst``).
