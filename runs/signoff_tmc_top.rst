Whole sign-off of the top
=========================

``signoff run signoff/tmc_top.toml --record`` ran whole on the top that the flow built from the
RTL, constraints and flow of commit bd77c55 against the lane views of the passed lane run
(``runs/signoff_tmc_lane.rst``). It took 4,832 s with light jobs beside it and ended in
SIGNOFF FAIL: 24 checks passed, four failed (gatesim, crossings, ir, slack) and mutants stayed
open on its pending row.

The checks, in the order they ended::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 32 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 45 s
    PASS  bench        16 of 16 items passed, 96 s
    PASS  design       14 of 14 items passed, 119 s
    PASS  placement    4 of 4 items passed, 153 s
    PASS  equiv        6 of 6 items passed, 172 s
    FAIL  crossings    2 of 5 items passed, 198 s
    PASS  coverage     3 of 3 items passed, 207 s
    PASS  rtl          6 of 6 items passed, 295 s
    PASS  grid         7 of 7 items passed, 320 s
    FAIL  gatesim      12 of 24 items passed, 559 s
    PASS  parasitics   3 of 3 items passed, 858 s
    PASS  electrical   13 of 13 items passed, 860 s
    PASS  corners      11 of 11 items passed, 904 s
    FAIL  slack        35 of 36 items passed, 927 s
    PASS  macros       15 of 15 items passed, 1010 s
    PASS  power        4 of 4 items passed, 1200 s
    OPEN  mutants      1 of 2 items passed, 1413 s
    PASS  lvs          7 of 7 items passed, 1462 s
    FAIL  ir           0 of 2 items passed, 1966 s
    PASS  routing      6 of 6 items passed, 2094 s
    PASS  drc          3 of 3 items passed, 3376 s
    PASS  exceptions   3 of 3 items passed, 4830 s
    PASS  constrained  19 of 19 items passed, 4830 s
    PASS  clocks       16 of 16 items passed, 4830 s
    PASS  sdc          23 of 23 items passed, 4832 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_ctu_cycles=1024 bench_luma_per_cycle=4 bench_record_latency_cycles=10 synth_cells=46839 die_area_um2=2.9987e+05 core_area_um2=2.965e+05 cell_area_um2=14318 wire_length_um=1.0739e+06 power_mw=507.28 period_ns=0.73529 setup_slack_ns=0.012509 hold_slack_ns=0.010461 timed_endpoints=1.0381e+05 exceptions=10 excepted_endpoints=19702 max_delays_ns=0.7 lane_ctu_sample_slots=4096
    SIGNOFF FAIL tmc_top (not signed off): 24 passed; failed: gatesim, crossings, ir, slack; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts of the items (gate-level runs: the first three of twelve failing items)::

    PASS  slack:setup/func/SS  0.012509 ns (at least 0), scan_in[9] to u_lane1/scan_in[1]
    PASS  slack:output_setup/func/SS  0.099409 ns (at least 0), u_srq.u_out.out_data[94]$_DFFE_PP_/QN to sts_tdata[94]
    PASS  slack:hold/func/SS  0.02563 ns (at least 0), u_merge.u_out.out_data[166]$_DFFE_PP_/QN to u_merge.g_word[2].word_q[175]$_DFF_P_/SI
    PASS  slack:output_hold/func/SS  0.13728 ns (at least 0), u_merge.u_out.out_data[404]$_DFFE_PP_/QN to mrg_tdata[404]
    FAIL  slack:min_period/func/SS  -0.002864 ns (at least 0), u_lane0/core_clk; 4 of 4 endpoints miss, by 0.01146 ns in all
    PASS  slack:setup/func/TT  0.11217 ns (at least 0), scan_in[15] to u_lane1/scan_in[7]
    PASS  slack:output_setup/func/TT  0.175 ns (at least 0), u_lane0/scan_out[4] to scan_out[4]
    PASS  slack:hold/func/TT  0.017323 ns (at least 0), u_merge.u_out.out_data[166]$_DFFE_PP_/QN to u_merge.g_word[2].word_q[175]$_DFF_P_/SI
    PASS  slack:output_hold/func/TT  0.092134 ns (at least 0), g_lane[3].u_smp_skid.in_ready$_DFF_P_/QN to tile3_smp_tready
    PASS  slack:setup/func/FF  0.1596 ns (at least 0), scan_in[11] to u_lane1/scan_in[3]
    PASS  slack:output_setup/func/FF  0.21904 ns (at least 0), u_lane0/scan_out[0] to scan_out[0]
    PASS  slack:hold/func/FF  0.010461 ns (at least 0), mrg_tready to u_merge.sent$_SDFF_PP0_/D
    PASS  slack:output_hold/func/FF  0.066036 ns (at least 0), g_lane[3].u_smp_skid.in_ready$_DFF_P_/QN to tile3_smp_tready
    PASS  slack:setup/shift/SS  0.22558 ns (at least 0), u_rst.ring_reset_n$_DFF_P_/QN to u_rst.u_ring_ready_sync.stage1$_DFF_P_/D
    PASS  slack:output_setup/shift/SS  4.0393 ns (at least 0), u_ring.ring_out_data[1]$_DFFE_PP_/QN to ring_out_data[1]
    PASS  slack:hold/shift/FF  0.010461 ns (at least 0), mrg_tready to u_merge.sent$_SDFF_PP0_/D
    PASS  slack:output_hold/shift/FF  0.066036 ns (at least 0), g_lane[3].u_smp_skid.in_ready$_DFF_P_/QN to tile3_smp_tready
    PASS  clocks:port_skew/func/SS/core_clk  0.020547 ns (at most 0.036764), g_lane[1].u_smp_skid.capture_data[203]$_DFF_P_/CLK at 0.6176, mean 0.6381; 0 of 2890 port registers over
    PASS  clocks:port_skew/func/SS/ring_clk  0.0022569 ns (at most 0.5), u_ring.in_data[1]$_DFF_P_/CLK at 0.2067, mean 0.2044; 0 of 67 port registers over
    PASS  clocks:slew/func/TT  36.669 ps (at most 60), g_boundary[1].u_bse.delta[3][7]$_DFF_P_/CLK; 0 of 19490 pins over
    PASS  clocks:port_skew/func/TT/core_clk  0.013444 ns (at most 0.036764), g_lane[1].u_smp_skid.capture_data[203]$_DFF_P_/CLK at 0.4783, mean 0.4918; 0 of 2890 port registers over
    PASS  clocks:port_skew/func/TT/ring_clk  0.0019482 ns (at most 0.5), u_ring.in_data[1]$_DFF_P_/CLK at 0.1634, mean 0.1615; 0 of 67 port registers over
    PASS  clocks:port_skew/func/FF/core_clk  0.011934 ns (at most 0.036764), g_lane[0].u_smp_skid.capture_data[204]$_DFF_P_/CLK at 0.3972, mean 0.4091; 0 of 2890 port registers over
    PASS  clocks:port_skew/func/FF/ring_clk  0.0019268 ns (at most 0.5), u_ring.in_data[1]$_DFF_P_/CLK at 0.1391, mean 0.1371; 0 of 67 port registers over
    PASS  electrical:slew/func/SS  0 pins over; worst rebuffer2489/A 0.1577 ns (at most 0.32)
    PASS  electrical:port_buffers  0 ports meet logic with no buffer or pad between
    PASS  crossings:clocked/func  0 registers whose clock pin can switch and takes no clock of the SDC
    FAIL  crossings:unlisted/func  87 crossings with no [[crossing]] entry: u_ring.ack (core_clk) to u_ring.u_ack_sync.stage1 (ring_clk), u_ring.held_rdata[9] (core_clk) to u_ring.resp_data[9] (ring_clk), u_ring.held_status[1] (core_clk) to u_ring.resp_status[1] (r
    PASS  crossings:clocked/shift  0 registers whose clock pin can switch and takes no clock of the SDC
    FAIL  crossings:unlisted/shift  87 crossings with no [[crossing]] entry: u_ring.ack (core_clk) to u_ring.u_ack_sync.stage1 (ring_clk), u_ring.held_rdata[9] (core_clk) to u_ring.resp_data[9] (ring_clk), u_ring.held_status[1] (core_clk) to u_ring.resp_status[1] (r
    FAIL  crossings:synchroniser/ring_rst_n  ring_rst_n to u_rst.ring_reset_n: stage 1 of 2 (u_rst.ring_reset_n) must feed one flip-flop of its own clock and nothing else, and feeds u_ring.data_phase, u_ring.passing, u_ring.req and 105 more
    FAIL  gatesim:final/test=workload,seed=1  fails from seed2: %Error: lane_stats.sv:587: Assertion failed in tmc_top_tb.dut.u_u_lane3.u_classify.u_stats: 'assert' failed.; see /var/cache/floatstone-tmc/build/signoff/tmc_top/gatesim/final/run.test=workload,seed=1.seed2.log
    FAIL  gatesim:final/test=latency,seed=2  fails from seed2: %Error: lane_stats.sv:587: Assertion failed in tmc_top_tb.dut.u_u_lane3.u_classify.u_stats: 'assert' failed.; see /var/cache/floatstone-tmc/build/signoff/tmc_top/gatesim/final/run.test=latency,seed=2.seed2.log
    FAIL  gatesim:final/test=long_rows,seed=3  fails from seed2: %Error: lane_stats.sv:587: Assertion failed in tmc_top_tb.dut.u_u_lane3.u_classify.u_stats: 'assert' failed.; see /var/cache/floatstone-tmc/build/signoff/tmc_top/gatesim/final/run.test=long_rows,seed=3.seed2.log
    PASS  power:total  507.3 mW on the run test=workload,seed=1, mode func, corner TT
    FAIL  ir:drop/VDD  5.5121 % (at most 2), 38.6 mV at u_lane2 (912.924, 132.657)
    FAIL  ir:drop/VSS  5.0886 % (at most 2), 35.6 mV at u_lane1 (624.78, 132.273)
    PASS  drc:gds/wires  0 wires, vias or pins of the database are missing from the GDS
    PASS  drc:gds/cells  0 cells differ between the GDS and the database
    PASS  drc:deck  ran 258 rules; markers in /var/cache/floatstone-tmc/build/signoff/tmc_top/drc/violations.txt
    PASS  lvs:ports  0 of 2991 ports lack their label on their pin
    PASS  lvs:shorts  0 shorts
    PASS  lvs:opens  0 of 105403 nets open
    PASS  routing:opens  0 of 105401 signal nets open
    PASS  routing:rules  0 violations
    FAIL  mutants:all  83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see /var/cache/floatstone-tmc/build/signoff/tmc_top/mutants/mutants.csv
    PASS  mutants:control  80 % (at least 70), 16 of 20 caught (0 others proved equivalent); see /var/cache/floatstone-tmc/build/signoff/tmc_top/mutants/mutants.csv
    PASS  coverage:lines  98.389 % (at least 90), 2565 of 2607 covered; not rtl/lane/lane_ctl.sv:55, rtl/lane/lane_px.sv:156, rtl/lane/lane_px.sv:157, rtl/lane/lane_px.sv:158 and 38 more; see /var/cache/floatstone-tmc/build/signoff/tmc_top/coverage/uncover
    PASS  coverage:branches  96.972 % (at least 90), 1089 of 1123 covered; not rtl/lane/lane_ctl.sv:55 (case), rtl/lane/lane_dec.sv:182 (else), rtl/lane/lane_dec.sv:187 (cond_then), rtl/lane/lane_ingress.sv:179 (else) and 30 more; see /var/cache/floatstone-tm
    PASS  levels:tmc_lane  build/signoff/tmc_lane/report.json says PASS

The failures and what follows from them:

- crossings: the register ring's handshake, its held words and the two reset-state signals had
  no entries, and the old entry named ``ring_rst_n`` as asynchronous. The entries were added
  in commit e350f2f, and ``signoff run signoff/tmc_top.toml --only crossings`` then passed 8 of
  8 items on the same layout.
- slack: the lane's timing model gives its clock pin a minimum period 2.9 ps over the period.
  It is the lane's own worst path, met by 0.9 ps in the lane's run and missed by 2.9 ps in
  flat timing too. The lane needs internal margin (design review, F1).
- gatesim: from one of the four starts the lanes' RTL assertions fire at time 0, before the
  top's reset registers have reached the lanes' reset inputs (design review, F2). Every run
  passes on the synthesised netlist.
- ir: 5.5% on VDD and 5.1% on VSS at the lanes' centres against 2% (design review, F3).
- mutants: 25 of 30 over all modules. A new back-pressure stimulus (commit 04a61c4) catches
  the survivor in the statistics queue on copies of the RTL; the landing test's mutant run
  judges it.

The port registers met the clocks check at every corner, and DRC ran the deck on 621 of the
die's 3,105 windows, as the command draws them. The recorded figures are in
``runs/signoff.csv``.
