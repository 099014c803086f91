# Taps and scan flops

source $::env(FLOW_ROOT)/flow/lib/load.tcl
source $flow_root/flow/lib/scan.tcl

read_liberties slow
read_stage 2_2_pins

# Place taps and end caps, clear of the SRAM halos. Rows under 14 um beside a macro would get no
# tap, so they are cut away, the gap between the record queue SRAMs among them.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# Swap every flop for its scan twin before placement, and open every clock gate in shift
swap_scan_flops $scan_enable
tie_gate_test_enables $scan_enable

save_stage 2_3_taps
