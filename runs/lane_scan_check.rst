Lane scan check and clock-gate test enables
===========================================

``make lane-check`` failed on the placed lane at eight luma samples a cycle::

    check: FAIL scan chains: 8 of 8 chains traced, lengths 3751 4400 4401, broken: 4
    check: FAIL scan flops: 34557 of 35207 scan flops on a chain, 0 plain flops

The line names the broken chain by its number. Only chain 4 was broken, and its missing 650
flops are the unchained ones. The stitched chains were whole before placement (4,400 or 4,401
flops each in ``3_2_scan.log``).

Cause
-----

The chains were not cut. The check lost them. Stitching hangs each SI on the QN net of the
flop before it, and that net also drives the register's own loads. Placement repair then
buffers busy nets, and the SI pin ends up as one more load deep in the buffer tree. On chain 4
the QN of ``u_classify.u_sao_bo.bo_luma_first`` drives the band flags of all 32 bins, and the
next SI (``bo_chroma_sum[514]``) sat 11 buffers and inverters below it. The check followed at
most 8 levels.

With the first placement at four luma samples a cycle, tracing without a depth limit still
broke chain 5 after 2,098 flops. There the QN of ``u_ingress.u_smp_skid.port_data[123]`` drives
a ``CKINVDCx20`` that synthesis used as a data inverter, and the check followed only cells named
``BUF``, ``INV`` and ``HB``.

A second fault was found on the way. Synthesis gates register enables with ``ICGx2`` cells and
ties their SE pin low. Only the 8 gates of the clock-gate wrapper had SE on ``scan_en``, so in
shift the registers behind 2,162 inferred gates would have kept their values, and those flops
would have shifted nothing.

Fix
---

* ``scripts/check_floorplan.tcl`` follows a chain through buffers and inverters of any depth,
  ``CKINV`` cells included, and stops only where they end. It also follows ``scan_en`` through
  buffers and inverter pairs and checks that every clock gate has SE on it.
* ``flow/lib/scan.tcl`` moves the SE pin of every clock gate onto the scan enable in the taps
  stage, right after the flop swap, and removes any tie cell left without a load
  (``tie_gate_test_enables``).
* ``stitch_scan_chains`` keeps a synchroniser's first stage off the end of a chain, and takes an
  optional first port number, so that a level whose lower chains belong to its blocks can use
  it. The lane has no synchroniser, and its call is unchanged.

The chain order by clock net, which cut the hold buffers at SI pins (record "Lane scan chain
order and hold buffers"), is unchanged.

Result
------

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - chains traced to ``scan_out``
     - 7 of 8
     - 8 of 8 (4,297 or 4,298 flops)
   * - scan flops on a chain
     - 34,557 of 35,207
     - 34,383 of 34,383
   * - clock gates with SE on ``scan_en``
     - 8 of 3,077
     - 2,200 of 2,200
   * - ``make lane-check``
     - 14 passed, 2 failed
     - 17 passed, 0 failed
   * - ``make lane-check-bad``
     - fails
     - fails (4 passed, 13 failed)

The "before" column is the last placement at eight samples a cycle, checked with the new clock
gate item added. The "after" column is the placement at four.

Not checked
-----------

No shift simulation has been run through the new chains, so the polarity of each link (QN
outputs, and inverters that repair put on the way) and the shift timing in the scan mode are
checked only by sign-off's static timing in ``shift``.
