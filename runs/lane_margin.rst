Lane internal setup margin
==========================

The lane's whole sign-off (commit 9b4363b) met setup by 0.9 ps on ``eo_chroma_first`` to
``chroma_low``, and the top's whole sign-off (commit 4189f9a) then failed on the lane's timing
model::

    fail min_period/func/SS: -0.002904 ns, u_lane0/core_clk

Flat timing of the top with its four lanes missed setup by the same 2.9 ps inside lane 3. A
block needs setup margin inside itself beyond what its own run shows, and the 1.41 GHz
revision (709.22 ps) may touch at most 3% of its cells.

RTL (commit c4242af)
--------------------

``eo_chroma_first`` was one flop that selected the accumulators of all 32 chroma edge
entries. It is now one copy for each group of four entries. The accumulators' low part was
cut to 12 + log2(groups) bits, the shortest that still carries a step sum, and the statistics
copy clock opens for a whole packet instead of for each shift, because ``st_ready`` reached
the clock gate's enable too late. The picture header register keeps its multiplexer, since
its enable from the sample skid missed the clock gate by 1 ps (``LANE_UNGATED``).

With only these changes the lane's worst path moved to ``a_luma_category`` to
``eo_luma_sum`` and met sign-off by 0.4 ps (``signoff --only slack``). Its launching flop, an
SDFHx1 driving 11 loads at 135 ps of slew, was never sized up. The routed repair had stopped
early::

    [INFO RSZ-9933] Room was not short (12604 um^2 free, 57.0 % of the cells): further steps
    gained less than they cost (rows marked x).

Flow
----

Five lane flows were run side by side from the same RTL, each judged by the flow's own final
report at 735.29 ps and a timing run over its register, input and output paths.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - worst internal
     - worst port path
     - hold at FF
   * - c4242af
     - none
     - -5.0 ps
     - ``dec_tready`` -4.3 ps
     - +6.1 ps
   * - A
     - repair ratio of area to period 20
     - +29.3 ps
     - ``reg_out_valid`` -18.7 ps, ``dec_tready`` -6.9 ps
     - +7.6 ps
   * - B
     - A and the port-register step
     - not read
     - ``dec_tready`` -46.8 ps
     - +3.7 ps
   * - C
     - B and high repair effort
     - +34.8 ps
     - -4.5 ps
     - +6.9 ps
   * - D
     - B and the reset pin at the north edge
     - +28.3 ps
     - +10.7 ps
     - -0.4 ps
   * - E
     - A and the reset pin at the north edge
     - +38.0 ps
     - +12.4 ps
     - -2.0 ps

The ratio of area to period bought the internal margin. The port paths then set the slack,
and ``dec_tready`` moved by up to 47 ps from run to run. That path runs from ``core_rst_n``
through one AND gate to ``dec_tready``, because a reset drops the readies in its own first
cycle. The reset pin stood at the centre of the south edge and ``dec_tready`` at the west end
of the north edge, about 295 um apart. Commit 39d3eb1 puts both readies and the reset pin at
the centre of the north edge. Run D's settings are those of commits 39d3eb1 to c090003.

Sign-off of run D (``signoff --only slack,clocks,rtl,equiv``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, func, SS
     - +24.6 ps (``scan_in[7]`` to ``chroma_high[52][7]``)
   * - hold, func and shift, FF
     - +4.5 ps (``u_ctl.out_q[32]`` to ``out_q[33]``)
   * - equiv
     - pass
   * - rtl
     - not judged: Yosys was killed for memory while three flows and a mutant run shared the
       machine; it is judged in the whole run

The hold margin of 4.5 ps is below the 6 ps that the flow aims for and below the 4 to 6 ps by
which flat timing has read hold inside a block worse than the block alone.
