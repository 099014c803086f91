Interface
=========

FLOATSTONE-TMC takes the decision and sample streams of four tile encoder cores and gives
the loop-filter and entropy stage one stream of CTU records in frame order and one stream of
per-CTU statistics. This document gives everything that you can see at the ports of the top
(``tmc_top``) and of the tile lane (``tmc_lane``). The testbenches and the reference model are
written from it.

All bit positions are little-endian: bit 0 is the least significant bit of a word, and field
``[a:b]`` spans bits ``a`` down to ``b``. Reserved bits are sent as 0 and ignored on input.
Signed fields are two's complement.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LUMA_PER_CYCLE``
     - 4
     - luma samples classified per lane cycle. The plan allows 4 to 8, and the
       datapath is built for 4. A lane's input buffers take up to 5 sample beats on
       consecutive cycles, and over longer stretches the lane accepts one every
       ``8 / LUMA_PER_CYCLE`` cycles at most, so every second cycle. Beats that it drops
       while it waits for a picture start are taken every cycle.
   * - ``RING_NODE_ID``
     - 0x20
     - node identifier of the block on the register ring
   * - ``BLOCK_ID``
     - 0x544D4301
     - value of the identification register

Both are constants of the package ``tmc_pkg``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - stream and datapath clock, 1.36 GHz (period 0.73529 ns)
   * - ``core_rst_n``
     - in
     - active-low reset of the ``core_clk`` domain, synchronous to ``core_clk``
   * - ``ring_clk``
     - in
     - register ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - active-low reset of the ``ring_clk`` domain, synchronous to ``ring_clk``
   * - ``scan_en``
     - in
     - scan shift enable. Held low in functional operation.
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - scan chains. Chains 8k to 8k+7 belong to lane k, chains 32 to 34 to the top's
       ``core_clk`` registers and chain 35 to its ``ring_clk`` registers.

``core_rst_n`` must be held low for at least 64 ``core_clk`` cycles, which also covers the
4 ``ring_clk`` cycles that the ring side needs to see it. ``ring_rst_n`` must be held low for
at least 4 ``ring_clk`` cycles. Both clocks must run during reset. The two resets can be
asserted in any order and at any time.

Streams
-------

Every stream port is an AXI4-Stream subset: ``tvalid``, ``tready``, ``tlast`` and ``tdata``. A
beat is transferred in a cycle in which ``tvalid`` and ``tready`` are both high. A source
never withdraws a beat or changes its data while ``tvalid`` is high and ``tready`` is low.
Every output of the block keeps ``tdata`` and ``tlast`` unchanged while ``tvalid`` is low,
outside a core reset, which can clear them.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - direction
     - beats
   * - decisions of tile k (k = 0 to 3)
     - ``tile<k>_dec_tvalid``, ``_tready``, ``_tlast``, ``_tdata[255:0]``
     - in
     - one header beat and one beat a valid 4x4 unit, per CTU
   * - samples of tile k
     - ``tile<k>_smp_tvalid``, ``_tready``, ``_tlast``, ``_tdata[255:0]``
     - in
     - ``H * W / 8`` per CTU
   * - merged records
     - ``mrg_tvalid``, ``mrg_tready``, ``mrg_tlast``, ``mrg_tdata[511:0]``
     - out
     - 4 per CTU
   * - statistics
     - ``sts_tvalid``, ``sts_tready``, ``sts_tlast``, ``sts_tdata[255:0]``
     - out
     - 35 per CTU

Each input stream is framed by its own ``tlast``, on the last beat of each CTU.

Picture and tile geometry
~~~~~~~~~~~~~~~~~~~~~~~~~

A picture is divided into four tile columns, one per tile encoder core, and each tile core
sends the CTUs of its tile in raster order inside the tile. Tile k is ``tile_cols`` CTUs wide
(1 to 16) and the picture is ``pic_rows`` CTU rows high (1 to 256). CTUs are 64x64 luma
samples with 4:2:0 chroma at 10 bits. A CTU at the right or bottom picture edge can be cut
short: its valid width ``W`` and valid height ``H`` are multiples of 8 from 8 to 64. Only the
valid area is sent, classified and counted. Only the last CTU of a tile row can have
``W < 64``, and only the last CTU row of the picture can have ``H < 64``.

CTU header
~~~~~~~~~~

The first beat of each CTU of the decision stream is its header. The same 64-bit header
appears in word 0 of the CTU's record and statistics packet.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - ``[7:0]``
     - ``pic_num``
     - picture number, the same in every CTU of a picture, counting up by one per picture
       (modulo 256)
   * - ``[15:8]``
     - ``ctu_x``
     - CTU column in the picture
   * - ``[23:16]``
     - ``ctu_y``
     - CTU row in the picture
   * - ``[27:24]``
     - ``tile_col``
     - CTU column inside the tile, 0 to ``tile_cols - 1``
   * - ``[31:28]``
     - ``tile_cols_m1``
     - ``tile_cols - 1``
   * - ``[35:32]``
     - ``width8``
     - ``W / 8``, 1 to 8
   * - ``[39:36]``
     - ``height8``
     - ``H / 8``, 1 to 8
   * - ``[45:40]``
     - ``qp``
     - slice QP of the CTU
   * - ``[46]``
     - ``pic_start``
     - 1 in the first CTU of the picture in this tile (``tile_col = 0``, ``ctu_y = 0``)
   * - ``[47]``
     - reserved
     -
   * - ``[55:48]``
     - ``pic_rows_m1``
     - ``pic_rows - 1``
   * - ``[63:56]``
     - reserved
     -

Header bits ``[255:64]`` are reserved.

Decision unit beat
~~~~~~~~~~~~~~~~~~

After the header come ``(W / 4) * (H / 4)`` unit beats, one for each 4x4 luma unit of the
valid area, in raster order inside the CTU (unit row ``uy`` from 0, and inside it unit
column ``ux`` from 0). The last unit beat carries ``tlast``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - ``[0]``
     - ``intra``
     - the unit is intra coded
   * - ``[1]``
     - ``pred_l0``
     - list 0 prediction is used (inter units)
   * - ``[2]``
     - ``pred_l1``
     - list 1 prediction is used (inter units)
   * - ``[3]``
     - ``cbf_y``
     - the unit's luma transform block has non-zero coefficients
   * - ``[4]``
     - ``cbf_cb``
     - the same for Cb
   * - ``[5]``
     - ``cbf_cr``
     - the same for Cr
   * - ``[11:6]``
     - ``ref_pic_l0``
     - identifier of the decoded picture that list 0 refers to
   * - ``[17:12]``
     - ``ref_pic_l1``
     - identifier of the decoded picture that list 1 refers to
   * - ``[33:18]``
     - ``mv_l0_x``
     - list 0 motion vector, horizontal, signed, in 1/16 sample
   * - ``[49:34]``
     - ``mv_l0_y``
     - list 0 motion vector, vertical
   * - ``[65:50]``
     - ``mv_l1_x``
     - list 1 motion vector, horizontal
   * - ``[81:66]``
     - ``mv_l1_y``
     - list 1 motion vector, vertical
   * - ``[83:82]``
     - ``bs_left``
     - in-tile deblocking strength (0 to 2) of the unit's left edge, from the tile core
   * - ``[85:84]``
     - ``bs_top``
     - in-tile deblocking strength of the unit's top edge
   * - ``[255:86]``
     - reserved
     -

The picture identifiers are the tile core's own numbering of its decoded picture buffer:
two references name the same picture exactly when their identifiers are equal, whatever list
or index they came from. All four tile cores of an encoder share one numbering, because the
cross-tile strengths compare identifiers from two tiles. Bits ``[81:0]`` of a unit beat are its *mode fields*.

Sample beat
~~~~~~~~~~~

A sample beat holds 8 luma samples and 4 chroma samples, each reconstructed and original.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[10i+9:10i]``, i = 0 to 7
     - reconstructed luma ``Y[i]``
   * - ``[80+10i+9:80+10i]``, i = 0 to 7
     - original luma ``Y[i]``
   * - ``[169:160]``, ``[179:170]``
     - reconstructed ``Cb[0]``, ``Cb[1]``
   * - ``[189:180]``, ``[199:190]``
     - reconstructed ``Cr[0]``, ``Cr[1]``
   * - ``[209:200]``, ``[219:210]``
     - original ``Cb[0]``, ``Cb[1]``
   * - ``[229:220]``, ``[239:230]``
     - original ``Cr[0]``, ``Cr[1]``
   * - ``[240]``
     - ``pic_start``, read in the first beat of the CTU only
   * - ``[247:241]``
     - reserved
   * - ``[255:248]``
     - ``pic_num``, in the first beat of the CTU only (0 elsewhere)

Luma rows run from the top of the CTU down, ``W / 8`` beats a row, left to right: beat ``b``
of luma row ``y`` carries samples ``x = 8b`` to ``8b + 7``. Chroma row ``c`` (0 to ``H/2 - 1``)
rides on luma rows ``2c`` and ``2c + 1``: the ``j``-th beat of that pair (``j`` = 0 to
``2W/8 - 1``) carries chroma columns ``2j`` and ``2j + 1`` of both Cb and Cr. A full CTU takes
512 beats, and a CTU with 56 valid rows 448.

Merged record
~~~~~~~~~~~~~

A record is 2,048 bits, words 0 to 7 of 256 bits. Merged beat ``j`` (0 to 3) carries word
``2j`` in ``mrg_tdata[255:0]`` and word ``2j + 1`` in ``mrg_tdata[511:256]``; beat 3 has
``mrg_tlast``.

.. list-table::
   :header-rows: 1

   * - word, bits
     - field
     - description
   * - 0 ``[63:0]``
     - header
     - CTU header. For a substitute record, the position that the record stands for, with
       the geometry of the picture's first header.
   * - 0 ``[64]``
     - ``error``
     - the CTU was malformed or is a substitute
   * - 0 ``[65]``
     - ``substitute``
     - the record is a substitute (see "Malformed CTUs")
   * - 0 ``[67:66]``
     - ``tile``
     - tile (lane) number
   * - 0 ``[71:68]``
     - ``cause``
     - bit 0 position or picture number mismatch, bit 1 decision beat count, bit 2 sample
       beat count, bit 3 pairing (the two streams disagree on ``pic_start`` or ``pic_num``)
   * - 0 ``[127:72]``
     - reserved
     -
   * - 0 ``[191:128]``
     - ``cross_bs``
     - cross-tile strengths of the CTU's left edge, 4 bits a unit row: ``[4r+1:4r]`` luma,
       ``[4r+3:4r+2]`` chroma. Only in the first CTU of tiles 1 to 3 in a row, else 0.
   * - 0 ``[255:192]``
     - reserved
     -
   * - 1 to 4
     - ``tile_bs``
     - in-tile strengths, 4 bits a unit ``u = 16 uy + ux`` at bit ``4u`` of the 1,024-bit
       field: ``[1:0]`` ``bs_left``, ``[3:2]`` ``bs_top``
   * - 5
     - ``intra_map``
     - bit ``u``: unit ``u`` is intra
   * - 6 to 7
     - ``cbf_map``
     - 2 bits a unit at bit ``2u`` of the 512-bit field: ``[0]`` ``cbf_y``,
       ``[1]`` ``cbf_cb`` or ``cbf_cr``

Units outside the valid area, and every field of words 1 to 7 of a record with ``error`` set,
are 0.

Statistics packet
~~~~~~~~~~~~~~~~~

A statistics packet is 35 words of 256 bits; word 34 has ``sts_tlast``.

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0
     - bits ``[71:0]`` as in word 0 of the record (header, ``error``, ``substitute``,
       ``tile``, ``cause``); the rest 0
   * - 1 to 27
     - 144 SAO entries of 48 bits, entry ``e`` at bits ``[48e+47:48e]`` of the 6,912-bit field
       that starts at bit 0 of word 1: ``[31:0]`` sum of (original minus reconstructed),
       signed, ``[47:32]`` sample count
   * - 28 to 34
     - 256 ALF entries of 7 bits, block ``b = 16 by + bx`` at bits ``[7b+6:7b]`` of the
       1,792-bit field that starts at bit 0 of word 28: ``[4:0]`` class, ``[6:5]`` transpose

SAO entry ``e`` is edge-offset entry ``16 c + 4 k + (cat - 1)`` for component ``c`` (0 luma,
1 Cb, 2 Cr), class ``k`` (0 to 3) and category ``cat`` (1 to 4), and band-offset entry
``48 + 32 c + band``. Every sum, count and class of a packet with ``error`` set is 0, and ALF
entries of blocks outside the valid area are 0.

Classification
--------------

Statistics describe the CTU's reconstructed samples ``R`` and original samples ``O`` over its
valid area. Coordinates are relative to the CTU's top-left luma sample, and chroma
coordinates to its top-left chroma sample.

Neighbourhood
~~~~~~~~~~~~~

A lane holds only the CTU itself, the last row of the CTU above (row -1, from the line buffer)
and the last columns of the previous CTU in the same tile row. The available region of a
component is the rectangle

* luma: ``x`` from ``xmin`` to ``W - 1`` and ``y`` from ``ymin`` to ``H - 1``, with
  ``xmin = -3`` if ``tile_col > 0`` and 0 otherwise;
* chroma: ``x`` from ``xmin`` to ``W/2 - 1`` and ``y`` from ``ymin`` to ``H/2 - 1``, with
  ``xmin = -1`` if ``tile_col > 0`` and 0 otherwise;

and in both, ``ymin = -1`` if ``ctu_y > 0`` and 0 otherwise. Samples at negative ``x`` are those
of the previous CTU of the tile row (a full 64-wide CTU), and samples at ``y = -1`` are the
last valid row of the CTU above in the same tile, including its columns at negative ``x``.

SAO edge offset
~~~~~~~~~~~~~~~

For each component and each class ``k``, a sample ``(x, y)`` of the valid area has two
neighbours ``a`` and ``b``:

.. list-table::
   :header-rows: 1

   * - class
     - a
     - b
   * - 0 (horizontal)
     - ``(x-1, y)``
     - ``(x+1, y)``
   * - 1 (vertical)
     - ``(x, y-1)``
     - ``(x, y+1)``
   * - 2 (135 degrees)
     - ``(x-1, y-1)``
     - ``(x+1, y+1)``
   * - 3 (45 degrees)
     - ``(x+1, y-1)``
     - ``(x-1, y+1)``

The sample is left out of class ``k`` unless both neighbours lie in the available region.
Otherwise ``s = sign(R(x,y) - R(a)) + sign(R(x,y) - R(b))`` gives the category: -2 is
category 1, -1 category 2, +1 category 3, +2 category 4, and 0 none. A sample with a category
adds ``O(x,y) - R(x,y)`` to the entry's sum and 1 to its count.

SAO band offset
~~~~~~~~~~~~~~~

Every sample of the valid area adds ``O - R`` to the sum and 1 to the count of band
``R >> 5`` (0 to 31) of its component.

ALF classification
~~~~~~~~~~~~~~~~~~

Each 4x4 luma block ``(bx, by)`` of the valid area gets a class and a transpose index by the
H.266 rules for luma blocks without a virtual boundary. ``Rp(x, y)`` is ``R`` at ``x`` clamped
into ``[xmin, W-1]`` and ``y`` clamped into ``[ymin, H-1]``. For each position
``(x, y) = (4 bx + i, 4 by + j)`` with ``i, j`` from -2 to 5 and ``i`` and ``j`` both even or
both odd (32 positions):

* ``V = |2 Rp(x,y) - Rp(x,y-1) - Rp(x,y+1)|``
* ``Hz = |2 Rp(x,y) - Rp(x-1,y) - Rp(x+1,y)|``
* ``D0 = |2 Rp(x,y) - Rp(x-1,y-1) - Rp(x+1,y+1)|``
* ``D1 = |2 Rp(x,y) - Rp(x+1,y-1) - Rp(x-1,y+1)|``

and ``sumV``, ``sumH``, ``sumD0``, ``sumD1`` are their sums. Then:

* if ``sumV > sumH``: ``hv1 = sumV``, ``hv0 = sumH``, ``dirHV = 1``; else ``hv1 = sumH``,
  ``hv0 = sumV``, ``dirHV = 3``;
* if ``sumD0 > sumD1``: ``d1 = sumD0``, ``d0 = sumD1``, ``dirD = 0``; else ``d1 = sumD1``,
  ``d0 = sumD0``, ``dirD = 2``;
* if ``d1 * hv0 > hv1 * d0``: ``hvd1 = d1``, ``hvd0 = d0``, ``dir1 = dirD``, ``dir2 = dirHV``;
  else ``hvd1 = hv1``, ``hvd0 = hv0``, ``dir1 = dirHV``, ``dir2 = dirD``;
* ``dirS = 2`` if ``2 hvd1 > 9 hvd0``, else ``1`` if ``hvd1 > 2 hvd0``, else 0;
* ``A = varTab[min(15, ((sumV + sumH) * 64) >> 13)]`` with
  ``varTab = {0, 1, 2, 2, 2, 2, 2, 3, 3, 3, 3, 3, 3, 3, 3, 4}``;
* class ``= A`` if ``dirS = 0``, else ``A + 5 * (2 * (dir1 & 1) + dirS)``;
* transpose ``= {0, 1, 0, 2, 2, 3, 1, 3}[2 * dir1 + (dir2 >> 1)]``.

Record and statistics timing
----------------------------

A lane pairs the n-th decision CTU with the n-th sample CTU. At the top's ports, the record of
a CTU is complete 4 cycles after the later of the two streams' last beats of that CTU is
transferred at the top's ports (at the lane's ports it is the lane's own 4 cycles, see
"Records"). Without contention (the merge idle, ``mrg_tready`` high and the record's cross-tile
strengths final) the first merged beat leaves at most 12 cycles after the record is complete.
``mrg_tvalid`` stays high from the first beat of a record to its last, so while ``mrg_tready``
is high the other three beats follow in the next three cycles. The cross-tile strengths of a
record of tile k+1 count as final once the record of tile k's last CTU of that row is
complete. Until that record's last merged beat has left, the merge is busy with it, so for a
record of tile k+1 the 12 cycles run from the later of its own completion and the cycle after
that last beat. This is the figure ``record_latency_cycles``.

With ``mrg_tready`` and ``sts_tready`` held high and both input streams of every tile offered
without gaps, each lane accepts one sample beat every ``8 / LUMA_PER_CYCLE`` cycles, with no
gap between CTUs, as long as the four tiles keep pace with each other and every CTU has at
least 160 sample beats and the width of the CTU before it in its tile. Smaller CTUs are held
back by their statistics packets, which take 282 cycles each on the lane's link (280 beats). A
run of equal CTUs of up to 128 sample beats then takes 282 cycles a CTU, except that 64x16
CTUs take 282 and 293 cycles in turn, and 144-beat CTUs take 288 and up to 312 cycles in turn.
A change of width costs ``(W / 4 + 1) * 8 / LUMA_PER_CYCLE`` cycles, where ``W`` is the width of
the earlier CTU, because the classifier first finishes that CTU's last row. A lane whose tile is
narrower than the others runs ahead until its record queue is full and is then held back by
the merge. The decision stream of a CTU is taken in no more time than its sample
stream, but a lane can hold ``tready`` of the decision stream low for long stretches while it
works up to one CTU ahead of the samples.

Merge order
-----------

Records leave in frame order: CTU row by CTU row, and inside a row tile 0's CTUs of that row,
then tile 1's, tile 2's and tile 3's. Exactly one record leaves for every CTU position, valid,
malformed or substituted. The merge learns the tile widths from the record headers, so all
four tiles must be sent with the same picture geometry, with the same ``tile_cols_m1`` and
``pic_rows_m1`` in every CTU of a picture. It does not check the positions in the headers. It
grants one lane at a time. It moves the grant from lane 0 to lane 1, and from lane 3 to lane 0,
when the last word of the current lane's last record of the tile row has landed, and to lanes 2
and 3 when word 4 of that record has landed. The row parity of its grant pulses for a lane is the
parity of the number of that lane's tile rows since the core reset, counted across pictures.

The cross-tile strengths of the boundary between tiles k and k+1 in a CTU row are placed in
the record of tile k+1's first CTU of that row. That record waits until lane k has delivered
the right column of its last CTU in the row and lane k+1 the left column of its first CTU.

Statistics packets of one tile leave in that tile's CTU order. Across tiles the order is not
specified: a packet leaves after it has been completely received from its lane, and packets
of different tiles can leave in any order. The words of one packet are not always offered in
consecutive cycles: ``sts_tvalid`` can be low for a cycle between two words of a packet, and
the receiver must not rely on a packet arriving without gaps.

Cross-tile deblocking strength
------------------------------

For unit row ``r`` (0 to 15) of the boundary between tiles k and k+1, ``P`` is the right-most
valid unit of that row in tile k's last CTU of the CTU row, and ``Q`` the left-most unit of
the same row in tile k+1's first CTU. If ``r >= H/4``, or either side's CTU is malformed or a
substitute, both strengths are 0. Otherwise:

* luma: 2 if ``P`` or ``Q`` is intra; else 1 if ``P`` or ``Q`` has ``cbf_y``; else the motion
  rule below;
* chroma: 2 if ``P`` or ``Q`` is intra; else 1 if either has ``cbf_cb`` or ``cbf_cr``; else 0.

Motion rule, for two inter units: ``n`` is the number of prediction flags set. Two motion
vectors *differ* when their horizontal or vertical components differ by 8 or more (half a
luma sample).

* ``nP != nQ``: 1.
* ``nP = nQ = 0``: 0.
* ``nP = nQ = 1``: 1 if the two units refer to different pictures or their vectors differ, else 0.
* ``nP = nQ = 2``: 1 if the pair of pictures of ``P`` is not the pair of ``Q`` (compared as
  unordered pairs). Otherwise, if ``P``'s two pictures are different, pair the vectors by
  picture and give 1 if either pair differs. If ``P``'s two pictures are the same, give 1 if
  (``L0P`` differs from ``L0Q`` or ``L1P`` from ``L1Q``) and (``L0P`` differs from ``L1Q`` or
  ``L1P`` from ``L0Q``), else 0.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``ring_in_valid``, ``ring_in_data[31:0]``
     - in
     - flits from the previous node
   * - ``ring_out_valid``, ``ring_out_data[31:0]``
     - out
     - flits to the next node

The ring runs on ``ring_clk``. A message is two flits on consecutive cycles, a command flit and
a data flit.

.. list-table::
   :header-rows: 1

   * - command bits
     - field
     - description
   * - ``[15:0]``
     - ``addr``
     - register address
   * - ``[19:16]``
     - reserved
     -
   * - ``[27:20]``
     - ``node``
     - node identifier
   * - ``[29:28]``
     - ``status``
     - 0 done, 1 core not ready, 2 no such register
   * - ``[30]``
     - ``response``
     - set by the node that has executed the access
   * - ``[31]``
     - ``write``
     - 1 write, 0 read

A message whose ``node`` is not ``RING_NODE_ID``, or whose ``response`` is set, leaves
``ring_out`` unchanged exactly 2 ``ring_clk`` cycles after it arrived. A message for this node
is executed once and then leaves as its response: ``response`` set, ``status`` filled in, and
for a read the register's value in the data flit (a write's data flit is returned unchanged).
The response leaves within 64 ``ring_clk`` cycles after the message's data flit arrived. Only
one access may be in flight on the whole ring: the ring master sends the next message only
after the previous response has come back. ``ring_out_valid`` is low between messages.

Registers
~~~~~~~~~

Addresses 0x0000 to 0x00FF are held in the ``ring_clk`` domain and are answered without
crossing into ``core_clk``. All others are in the ``core_clk`` domain. While the core domain is
in reset, and until the ring side has seen it leave reset, an access to a core register
returns status 1 and has no effect. Reads of unlisted addresses return status 2 and data 0,
and writes to them have no effect, also while the core domain is in reset. A write to a
read-only register returns status 0 and has no effect. A read answered with status 1 returns
data 0. In a response, command bits ``[19:16]`` are 0. Where a sticky status bit is set and
cleared in the same cycle, the new event wins.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x0000
     - ``RING_ID``
     - RO
     - 0x544D4301
     - block identification
   * - 0x0001
     - ``RING_SCRATCH``
     - RW
     - 0
     - 32-bit scratch register in the ring domain
   * - 0x0002
     - ``RING_STATUS``
     - RO
     - 0
     - bit 0: core domain ready, as seen by the ring side. A ring reset does not clear it.
   * - 0x0100
     - ``TOP_SCRATCH``
     - RW
     - 0
     - 32-bit scratch register in the core domain
   * - 0x0101
     - ``TOP_RECORDS``
     - RO
     - 0
     - merged records sent, 32 bits, wrapping
   * - 0x0102
     - ``TOP_PACKETS``
     - RO
     - 0
     - statistics packets sent, 32 bits, wrapping
   * - 0x0103
     - ``TOP_ERRORS``
     - RW1C
     - 0
     - bit k: a record of tile k had ``error`` set. Bit 4: a record's ``pic_num`` differed
       from that of tile 0's record of the same CTU row. Write 1 to clear
   * - 0x0104
     - ``TOP_CFG``
     - RW
     - 0x7
     - bit k (k = 0 to 2): filter across the boundary between tiles k and k+1 (see "Boundary
       filter control"). Bits ``[31:3]`` read 0 and ignore writes. 1.41 GHz revision of
       release 1.1 only: in release 1.0 and in the 1.36 GHz revision 0x0104 is unlisted
   * - 0x02k0 + a
     - lane k register ``a``
     - see below
     -
     - lane registers, k = 0 to 3, a = 0 to 4

.. list-table:: Lane registers
   :header-rows: 1

   * - a
     - name
     - access
     - reset
     - description
   * - 0
     - ``LANE_STATUS``
     - RW1C
     - 0
     - bits ``[3:0]``: sticky ``cause`` bits of every malformed CTU; write 1 to clear.
       Beats dropped after a malformed CTU or after a core reset, up to the next picture
       start, set no bit.
   * - 1
     - ``LANE_ERR_CTUS``
     - RO
     - 0
     - CTUs closed with ``error`` set, including substitutes, 16 bits, saturating
   * - 2
     - ``LANE_CTUS``
     - RO
     - 0
     - CTU records completed, error and substitute records included, 32 bits, wrapping
   * - 3
     - ``LANE_CFG``
     - RW
     - 1
     - bit 0: gate the classification clocks while no sample beat is in flight
   * - 4
     - ``LANE_SCRATCH``
     - RW
     - 0
     - 32-bit scratch register

Boundary filter control
-----------------------

This section applies to the 1.41 GHz revision of release 1.1, which has ``TOP_CFG``. With bit k
of ``TOP_CFG`` at 0, ``cross_bs`` (bits ``[191:128]`` of the first beat) of tile k+1's first
record in every CTU row is 0, for all 16 unit rows, luma and chroma. Every other field, the
record order, the latency and the throughput are unchanged, and with all three bits at 1 every
output is the same as without the register. The register sets only the deblocking strengths of
the boundary. Whether SAO and ALF read samples across the boundary is decided in the
loop-filter stage; the statistics stream is unchanged.

The merge takes the setting when it takes a record's cross-tile strengths from the boundary
engines. It does so for one record at a time, in record order, once the record is the next to
leave and the record ahead of it has been fully accepted by the two-beat output queue. So a
write never splits a record, and in the order of the merged output there is one switch point
for each write: tile-first records before it carry the old setting, and those after it the new
one. A write that executes in core cycle t reaches the merge in cycle t+2. Its ring response
leaves later, through the crossing's synchronisers, so when the response is seen on
``ring_out``, at most one tile-first record whose first beat has not been transferred yet can
still carry the old setting.

A write in the middle of a picture is allowed and gives the picture's boundary rows either
setting, split at the switch point. For a setting that follows a picture's parameter set, write
``TOP_CFG`` after the first beat of the picture's last tile-first record (tile 3, last CTU row)
has been transferred on ``mrg``, and wait for the response before tiles 1 to 3 start the next
picture. A tile-first record is complete only after its lane has classified the whole CTU,
``4096 / LUMA_PER_CYCLE`` cycles after the CTU's first sample beat, so every tile-first record
of the next picture then carries the new setting.
Tile 0 may go on meanwhile.

A core reset sets ``TOP_CFG`` and the merge's copy back to 0x7 in the same cycle. After a core
reset, write ``TOP_CFG`` again and wait for its response before tiles 1 to 3 start, if a
boundary must stay off. A ring reset leaves ``TOP_CFG`` unchanged, with the rule for an access in
flight given under "Resets".

Resets
------

Each reset clears its own domain. The core reset reaches the lanes and units through a short
register pipeline. From the third rising edge of ``core_clk`` after ``core_rst_n`` falls, every
``tready`` and every ``tvalid`` of the block is low, and ``tready`` stays low until at most 16
``core_clk`` cycles after ``core_rst_n`` rises. A beat offered in the first two cycles of a
reset can be taken and is then lost with the rest of the traffic. A core reset clears all lanes, the merge, the queues and every core
register, and loses every CTU in flight. The tile cores are reset with the collector: after
a core reset they start all four streams at the first CTU of one picture, with the same picture
number in all four tiles. After a core reset a lane drops every beat of each stream until the
first CTU whose first beat has ``pic_start`` set, so a stream that was cut in mid-CTU restarts
cleanly. If the tile cores break this rule and restart on different pictures, the merge still
combines the records row by row, and it sets bit 4 of ``TOP_ERRORS`` for every record whose
``pic_num`` differs from that of tile 0's record of the same row. Software must then reset the
core domain and the tile cores again. The ring domain is left
intact (``RING_SCRATCH`` keeps its value).

A ring reset clears ``RING_SCRATCH`` and the ring side of the crossing. A message inside the
node when ``ring_rst_n`` falls is dropped without a response; the ring master, which is reset
with the ring, starts afresh after the reset. The core domain, its
registers and the streams are left intact. From the third rising edge of ``ring_clk`` after
``ring_rst_n`` falls until the reset ends, ``ring_out_valid`` is low. A message cut by the reset
can leave in part before then.

An access that is in flight when either reset is asserted is either executed once or not at
all: a write lands at most once, and a read returns its own register's value or status 1.
An access that arrives in the first ``ring_clk`` cycle after ``ring_rst_n`` rises is
executed normally. A core register access that arrives while the core domain is in reset, or
before the ring side has seen it leave reset, returns status 1.

Malformed CTUs
--------------

A lane checks each CTU. The position check covers ``tile_col``, ``ctu_y``, ``pic_start``,
``pic_num``, and ``width8`` and ``height8`` from 1 to 8. ``ctu_x`` is not checked. The position
must follow the previous one (``tile_col`` one more, or 0 with ``ctu_y`` one more after
``tile_cols - 1``, and ``tile_col = 0``, ``ctu_y = 0`` with ``pic_start`` at a picture start),
and ``pic_num`` must stay the same inside a picture. At a picture start ``pic_num`` must be the
previous picture's number plus one (any number is taken at the first picture after a core
reset). The decision CTU must also have ``1 + (W/4)(H/4)`` beats, the sample CTU ``H * W / 8``
beats, and the two streams' first beats must agree on ``pic_start`` and ``pic_num``. A CTU that
fails any check closes with ``error`` and its ``cause`` bits, and its record and packet carry
no data. The lane then emits substitute records, packets and edge columns for every remaining
position of the picture, drops the beats of each stream up to the next beat that follows a
``tlast`` and has ``pic_start`` set, and starts again from there. A substitute record has
``error`` and ``substitute`` set and ``cause`` 0. A position that closes with ``error``,
including one closed by an early or jumping picture start, has ``substitute`` 0.

A malformed CTU therefore affects at most the rest of its picture, and every CTU position still
gets one record and one packet. The exception is a skipped picture whose number of CTU rows
differs from the last picture's. Its substitutes take the last picture's geometry, so that
tile's rows no longer line up with the other tiles'. The merge still combines the records row
by row and sets bit 4 of ``TOP_ERRORS``, and software must reset the core domain and the tile
cores.

Two cases at a picture boundary keep a stream from falling a whole picture behind. Each stream
is judged on its own.

* A CTU with ``pic_start`` set and a ``pic_num`` 1 to 127 ahead of the current picture's
  (modulo 256) that arrives before the current picture is complete ends that picture. The
  expected position closes with ``error`` and cause bit 0, the rest of the picture (and of any
  picture skipped over) is substituted, and the new picture starts with that CTU. It is not
  dropped.
* A CTU with ``pic_start`` set that arrives where a picture start is expected, with a
  ``pic_num`` 2 to 127 ahead, closes the expected first position with ``error`` and cause bit
  0. The pictures skipped over are substituted, and the new picture starts with that CTU.
* A CTU without ``pic_start`` that arrives where a picture start is expected fits no position.
  The lane drops it and every beat up to the next picture start, sets cause bit 0 in
  ``LANE_STATUS``, and makes no record or packet for it.

For the beat counts, the lane clamps ``width8`` and ``height8`` to 1 to 8.

The header in an error record stands for the position that the record fills:

* A CTU that passes the position check keeps its own header.
* A malformed CTU at a picture start keeps its own header, with ``pic_start`` set and
  ``tile_col`` and ``ctu_y`` 0. The picture's geometry and ``pic_num`` are taken from it, so
  the next picture start must carry its ``pic_num`` plus one.
* Any other malformed CTU gets the expected ``tile_col`` and ``ctu_y``, and ``ctu_x`` equal to
  the first header's ``ctu_x`` plus ``tile_col``. ``pic_num``, ``tile_cols_m1`` and
  ``pic_rows_m1`` come from the picture's first header, ``width8``, ``height8`` and ``qp`` from
  its own header, and ``pic_start`` is 0.
* A substitute is built in the same way, with ``width8``, ``height8`` and ``qp`` also taken
  from the picture's first header.
* The substitutes of a picture that was skipped over take the geometry of the last picture's
  first header, and their ``pic_num`` counts up by one from that picture's number.

The position that an early or jumping picture start closes takes its header from the decision
CTU that the lane received for that position, by the rules above. Where the decision stream
carries the picture start in place of that CTU, the position gets the header of a substitute,
which at a picture start is that of the first skipped picture, with ``pic_start`` 0. When the
two streams of a lane move ahead to different pictures, which picture the lane resumes at is not
specified; a core reset restores the pairing.

Reserved header bits are 0 in every record and packet.

Tile lane ports
---------------

The lane ``tmc_lane`` is a hardened block, placed four times as ``u_lane0`` to ``u_lane3``.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - description
   * - ``core_clk``, ``core_rst_n``
     - in
     - clock and the lane's registered copy of the core reset
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - scan
   * - ``dec_tvalid``, ``dec_tready``, ``dec_tlast``, ``dec_tdata[255:0]``
     - in, out, in, in
     - decision stream of the lane's tile
   * - ``smp_tvalid``, ``smp_tready``, ``smp_tlast``, ``smp_tdata[255:0]``
     - in, out, in, in
     - sample stream of the lane's tile
   * - ``rec_grant``, ``rec_grant_row``
     - in
     - permission to send one record, and the parity of the tile row it is for
   * - ``rec_valid``, ``rec_last``, ``rec_data[255:0]``
     - out
     - records, 8 beats of one word each, words 0 to 7
   * - ``st_valid``, ``st_ready``, ``st_last``, ``st_data[31:0]``
     - out, in, out, out
     - statistics packets, 280 beats of 32 bits each
   * - ``edgel_valid``, ``edgel_ready``, ``edgel_last``, ``edgel_data[127:0]``
     - out, in, out, out
     - left edge column of the tile's first CTU of each CTU row
   * - ``edger_valid``, ``edger_ready``, ``edger_last``, ``edger_data[127:0]``
     - out, in, out, out
     - right edge column of the tile's last CTU of each CTU row
   * - ``reg_in_valid``, ``reg_in_data[47:0]``
     - in
     - register chain from the previous lane or the top
   * - ``reg_out_valid``, ``reg_out_data[47:0]``
     - out
     - register chain to the next lane or back to the top

Records
~~~~~~~

A lane keeps up to 16 records in its queue in CTU order. Each ``rec_grant`` pulse gives it
permission to send one record of the tile row whose parity is ``rec_grant_row``. The lane
counts tile rows by the records it has sent: its row parity starts at 0 and toggles after it
sends a record with ``tile_col = tile_cols - 1``. A pulse whose ``rec_grant_row`` differs from
the lane's row parity is ignored, and the lane drops any permission that it holds when it sends
the last record of a tile row. With a permission held, a record is sent as 8 beats on
consecutive cycles, word 0 first, with ``rec_last`` on word 7, and the next record may follow
in the next cycle. Its first beat leaves 2 cycles after the record is complete, or 6 cycles
after the later of the CTU's two last input beats. These delays hold while at most one earlier
statistics packet is still leaving on ``st_*``. With more packets waiting, the CTU closes,
and its record is complete, only when the statistics unit can take its packet. ``rec_data`` holds its value while
``rec_valid`` is low. Word 0 ``[67:66]`` and ``[191:128]`` are 0 at the lane.

Statistics
~~~~~~~~~~

Packet word ``w`` goes out as 8 beats, bits ``[32c+31:32c]`` in beat ``8w + c``; beat 279 has
``st_last``. Word 0 ``[67:66]`` is 0 at the lane.

Edge columns
~~~~~~~~~~~~

For every CTU row of every picture the lane sends one left column (from its CTU with
``tile_col = 0``) and one right column (from its CTU with ``tile_col = tile_cols - 1``), each of
16 entries for unit rows 0 to 15, the last with ``tlast``. Substitute positions send columns too.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[81:0]``
     - mode fields of the unit (``ux = 0`` for the left column, ``ux = W/4 - 1`` for the right)
   * - ``[82]``
     - ``valid``: the row is inside the valid area and its unit was received
   * - ``[90:83]``
     - ``ctu_y``
   * - ``[98:91]``
     - ``pic_num``
   * - ``[127:99]``
     - reserved

Fields other than ``ctu_y`` and ``pic_num`` are 0 in an entry whose ``valid`` is 0.

An entry leaves as soon as its unit is parsed, before the CTU's checks have finished, so that
the cross-tile strengths are ready within the record latency. A malformed CTU can therefore
send entries with ``valid`` set. Rows that it never delivers, and every row of a substitute
position, go out with ``valid`` 0. The top clears the strengths of a boundary row by the
``error`` bits of the two records (see "Cross-tile deblocking strength"), not by ``valid``.

Register chain
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[31:0]``
     - data
   * - ``[39:32]``
     - lane register address ``a``
   * - ``[40]``
     - write
   * - ``[42:41]``
     - hop count
   * - ``[43]``
     - done
   * - ``[47:44]``
     - reserved

A lane passes every message to ``reg_out`` one cycle after it arrives. A message with
``done`` low and hop count 0 is executed by that lane on the way: it sets ``done`` and, for a
read, puts the register's value into data. Any other message has its hop count decreased by
one (if ``done`` is low) and is passed on. Lane k is reached with hop count k from the head of
the chain.
