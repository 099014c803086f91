Lane scan chain order and hold buffers
======================================

Cause
-----

The first clock tree of the lane took 21,307 hold buffers, and the cells grew from 189,850
after placement to 213,276 (utilisation 64.6% to 68.6%). Following each hold buffer to the pin
it feeds (``build/tmc_lane/4_cts.odb``):

.. list-table::
   :header-rows: 1

   * - pin
     - buffers at the pin
   * - SI of ``u_classify.u_stats`` flops
     - 7,097
   * - SI of ``u_classify.u_sao_bo`` flops
     - 1,009
   * - inputs of ``fakeram7_64x256``
     - 514
   * - SI of ``u_classify.u_window`` flops
     - 472
   * - D of ``u_classify.u_stats`` flops
     - 318

The chains were ordered by place alone. The statistics banks and their shadow copies sit side
by side on different clock gates (``u_cg_luma``, ``u_cg_chroma``, ``u_cg_shadow``), and the tree
builder drives each gate near the root::

    [WARNING CTS-0927] core_clk reaches a clock gate or divider 292.8 ps before its last register.

A chain link between two such banks joins flops whose clock paths part at the root, so about
300 ps of each path is not shared, and the 5% derates make it fail hold at the fast corner.

Fix
---

``flow/lib/scan.tcl`` now orders each strip one clock net after another, each net down the west
half of its flops and up the east half. Chains stay balanced, since the strips are cut by count
before the order is made.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold buffers at the tree
     - 21,307
     - 9,183
   * - of them at SI pins
     - 8,745
     - 302
   * - chain wire between flop centres
     - 72,974 um
     - 97,231 um
   * - cells after the tree
     - 213,276
     - 190,951
   * - utilisation after the tree
     - 68.6%
     - 66.8%

The two runs had different RTL drops (33,733 and 33,639 flops), so the cell figures compare
only roughly. The buffer count at SI pins does not depend on that.

Not done
--------

The 3,482 buffers left at D pins of ``u_stats`` serve its shadow copy, which crosses from one
gated subtree to another. Copies of the clock gates at the leaves would share the tree down to
the last levels and save most of them, but the copies would have to be proved equal to the RTL,
so this was left alone.
