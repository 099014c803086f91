Whole sign-off of the lane
==========================

``signoff run signoff/tmc_lane.toml --record`` ran whole on the lane that the flow built from
the lane RTL and constraints of commit bd77c55 (a clean build of that commit in the landing test
gave the same final netlist). It took 2,220 s with only light jobs beside it and ended in
SIGNOFF PASS. An earlier whole run on the same lane was stopped by the machine's memory when
other heavy jobs ran beside it, so a level's sign-off is run alone.

The checks, in the order they ended::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 48 s
    PASS  placement    4 of 4 items passed, 57 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  bench        15 of 15 items passed, 78 s
    PASS  coverage     3 of 3 items passed, 82 s
    PASS  grid         7 of 7 items passed, 91 s
    PASS  macros       15 of 15 items passed, 145 s
    PASS  crossings    4 of 4 items passed, 196 s
    PASS  equiv        6 of 6 items passed, 216 s
    PASS  parasitics   3 of 3 items passed, 389 s
    PASS  electrical   13 of 13 items passed, 389 s
    PASS  lvs          7 of 7 items passed, 394 s
    PASS  corners      11 of 11 items passed, 395 s
    PASS  slack        36 of 36 items passed, 400 s
    PASS  gatesim      24 of 24 items passed, 1137 s
    PASS  drc          3 of 3 items passed, 1206 s
    PASS  power        3 of 3 items passed, 1230 s
    PASS  mutants      2 of 2 items passed, 1288 s
    PASS  ir           2 of 2 items passed, 1466 s
    PASS  rtl          7 of 7 items passed, 1623 s
    PASS  exceptions   3 of 3 items passed, 2192 s
    PASS  constrained  19 of 19 items passed, 2194 s
    PASS  clocks       10 of 10 items passed, 2195 s
    PASS  sdc          20 of 20 items passed, 2195 s
    PASS  routing      5 of 5 items passed, 2220 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_ctu_cycles=1024 bench_luma_per_cycle=4 synth_cells=95404 die_area_um2=44065 core_area_um2=43128 cell_area_um2=21611 wire_length_um=7.4409e+05 power_mw=108.23 period_ns=0.73529 setup_slack_ns=0.000872 hold_slack_ns=0.008081 timed_endpoints=1.8144e+05 exceptions=1 excepted_endpoints=0 lane_ctu_sample_slots=4096
    SIGNOFF PASS tmc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpts of the items::

    PASS  slack:setup/func/SS  0.000872 ns (at least 0), u_classify.u_sao_eo.eo_chroma_first$_DFF_P_/QN to u_classify.u_stats.chroma_low[6][13]$_DFF_P_/D
    PASS  slack:output_setup/func/SS  0.032999 ns (at least 0), core_rst_n to dec_tready
    PASS  slack:hold/func/SS  0.021051 ns (at least 0), u_ctl.out_q[22]$_SDFFE_PP0P_/QN to u_ctl.out_q[25]$_SDFFE_PP0P_/SI
    PASS  slack:output_hold/func/SS  0.056744 ns (at least 0), u_ctl.reg_out_valid$_SDFF_PP0_/QN to reg_out_valid
    PASS  slack:output_setup/func/TT  0.058215 ns (at least 0), u_ctl.out_q[15]$_SDFFE_PP0P_/QN to reg_out_data[15]
    PASS  slack:setup/func/TT  0.12094 ns (at least 0), reg_in_data[34] to u_ctl.out_q[24]$_SDFFE_PP0P_/D
    PASS  slack:hold/func/TT  0.011979 ns (at least 0), u_classify.u_alf.main_mid[1][1]$_DFF_P_/QN to u_classify.u_alf.third_mid[7][3]$_DFF_P_/SI
    PASS  slack:output_hold/func/TT  0.040998 ns (at least 0), u_ctl.reg_out_valid$_SDFF_PP0_/QN to reg_out_valid
    PASS  slack:output_setup/func/FF  0.071673 ns (at least 0), u_ctl.out_q[35]$_SDFFE_PP0P_/QN to reg_out_data[35]
    PASS  slack:setup/func/FF  0.16748 ns (at least 0), reg_in_data[34] to u_ctl.out_q[1]$_SDFFE_PP0P_/D
    PASS  slack:hold/func/FF  0.008081 ns (at least 0), u_classify.u_alf.extra_below[4][0]$_DFF_P_/QN to u_classify.u_alf.extra_mid[4][0]$_DFF_P_/SI
    PASS  slack:output_hold/func/FF  0.033189 ns (at least 0), u_ctl.reg_out_valid$_SDFF_PP0_/QN to reg_out_valid
    PASS  slack:setup/shift/SS  0.55765 ns (at least 0), scan_en to u_classify.u_stats.wide_pair[23][64]$_DFFE_PP_/SE
    PASS  slack:output_setup/shift/SS  1.612 ns (at least 0), u_ctl.out_q[15]$_SDFFE_PP0P_/QN to reg_out_data[15]
    PASS  slack:hold/shift/SS  0.021051 ns (at least 0), u_ctl.out_q[22]$_SDFFE_PP0P_/QN to u_ctl.out_q[25]$_SDFFE_PP0P_/SI
    PASS  slack:output_hold/shift/SS  0.056744 ns (at least 0), u_ctl.reg_out_valid$_SDFF_PP0_/QN to reg_out_valid
    PASS  slack:setup/shift/TT  1.2602 ns (at least 0), scan_en to u_classify.u_stats.wide_pair[23][64]$_DFFE_PP_/SE
    PASS  slack:output_setup/shift/TT  1.6333 ns (at least 0), u_ctl.out_q[15]$_SDFFE_PP0P_/QN to reg_out_data[15]
    PASS  slack:hold/shift/TT  0.011979 ns (at least 0), u_classify.u_alf.main_mid[1][1]$_DFF_P_/QN to u_classify.u_alf.third_mid[7][3]$_DFF_P_/SI
    PASS  slack:output_hold/shift/TT  0.040998 ns (at least 0), u_ctl.reg_out_valid$_SDFF_PP0_/QN to reg_out_valid
    PASS  slack:output_setup/shift/FF  1.6467 ns (at least 0), u_ctl.out_q[35]$_SDFFE_PP0P_/QN to reg_out_data[35]
    PASS  slack:setup/shift/FF  1.6477 ns (at least 0), scan_en to u_classify.u_stats.wide_pair[23][64]$_DFFE_PP_/SE
    PASS  slack:hold/shift/FF  0.008081 ns (at least 0), u_classify.u_alf.extra_below[4][0]$_DFF_P_/QN to u_classify.u_alf.extra_mid[4][0]$_DFF_P_/SI
    PASS  slack:output_hold/shift/FF  0.033189 ns (at least 0), u_ctl.reg_out_valid$_SDFF_PP0_/QN to reg_out_valid
    PASS  clocks:tree/func  34389 clock pins
    PASS  clocks:port_skew/func/SS/core_clk  0.033619 ns (at most 0.036764), u_classify.u_stats.st_valid$_SDFFE_PP0P_/CLK at 0.3817, mean 0.3481; 0 of 2451 port registers over
    PASS  clocks:slew/func/TT  27.084 ps (at most 60), u_classify.u_stats.chroma_low[22][0]$_DFF_P_/CLK; 0 of 34383 pins over
    PASS  clocks:port_skew/func/TT/core_clk  0.022808 ns (at most 0.036764), u_classify.u_stats.st_valid$_SDFFE_PP0P_/CLK at 0.2783, mean 0.2555; 0 of 2451 port registers over
    PASS  clocks:port_skew/func/FF/core_clk  0.01601 ns (at most 0.036764), u_classify.u_stats.st_valid$_SDFFE_PP0P_/CLK at 0.2197, mean 0.2037; 0 of 2451 port registers over
    PASS  electrical:slew/func/SS  0 pins over; worst hold59142/Y 0.2554 ns (at most 0.32)
    PASS  electrical:port_buffers  0 ports meet logic with no buffer or pad between
    PASS  power:total  108.2 mW on the run test=workload,seed=1, mode func, corner TT
    PASS  ir:drop/VDD  0.58914 % (at most 1), 4.12 mV at clkbuf_sram_0 (19.197, 156.87)
    PASS  ir:drop/VSS  0.57614 % (at most 1), 4.03 mV at clkbuf_sram_0 (19.197, 157.14)
    PASS  drc:gds/wires  0 wires, vias or pins of the database are missing from the GDS
    PASS  drc:gds/cells  0 cells differ between the GDS and the database
    PASS  drc:deck  ran 258 rules; markers in /var/cache/floatstone-tmc/build/signoff/tmc_lane/drc/violations.txt
    PASS  lvs:ports  0 of 1194 ports lack their label on their pin
    PASS  lvs:shorts  0 shorts
    PASS  lvs:opens  0 of 123042 nets open
    PASS  routing:opens  0 of 123040 signal nets open
    PASS  routing:rules  0 violations
    PASS  mutants:all  86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside); see /var/cache/floatstone-tmc/build/signoff/tmc_lane/mutants/mutants.csv
    PASS  mutants:control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    PASS  coverage:lines  99.892 % (at least 90), 1852 of 1854 covered; not rtl/lane/lane_seq.sv:239, rtl/lane/lane_seq.sv:240; see /var/cache/floatstone-tmc/build/signoff/tmc_lane/coverage/uncovered.txt
    PASS  coverage:branches  98.96 % (at least 90), 761 of 769 covered; not rtl/lane/lane_dec.sv:182 (else), rtl/lane/lane_dec.sv:187 (cond_then), rtl/lane/lane_dec.sv:206 (else), rtl/lane/lane_dec.sv:211 (else) and 4 more; see /var/cache/floatstone-tmc/build/signoff/tmc_lane/coverage/uncovered.txt

The clock tree's insertion at the mean register is 348.1 ps at SS,
255.5 ps at TT and 203.7 ps at FF, with 48.7 ps of skew.
The port registers lie within 33.6 ps of the mean at SS, inside the check's 36.8 ps but over
the 30 ps that the design review asks (R9), which stays open.

The recorded figures are in ``runs/signoff.csv``. DRC ran the deck on 90 of the die's 448
windows, as the command draws them; the SRAMs are black boxes taken as their LEF pins in DRC
and LVS, and their power is the per-instance budget of the limits.
