# Collector top, scan shift mode

# core_clk
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring_clk
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM derates
# Derate the SRAMs by 10% each way, because their Liberty has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budget reference
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Scan enable
# Time scan_en against both clocks, because it reaches the scan flops, clock gates and SRAM enables
# of each domain and is free in this mode.
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] [get_ports scan_en] -add_delay
set_input_delay {*}$ring_outside -min 0 [get_ports scan_en] -add_delay

# Drop hold from the ring_clk reference of scan_en to the core_clk registers. That reference sits on
# the ring tree, about 600 ps ahead of the core tree, and the clocks are asynchronous. Each core
# register keeps its hold check against the core_clk reference above, and setup stays timed.
set_false_path -hold -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# Scan chains
# Chains 0 to 34 hold core_clk registers and chain 35 holds ring_clk registers.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] [get_ports {scan_in[35]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] [get_ports {scan_out[35]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[35]}]

# Tile streams
set tile_inputs [get_ports {tile*_tvalid tile*_tlast tile*_tdata*}]
set tile_outputs [get_ports tile*_tready]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $tile_inputs
set_input_delay {*}$core_outside -min 0 $tile_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $tile_outputs
set_output_delay {*}$core_outside -min 0 $tile_outputs

# Merged records and statistics
set south_inputs [get_ports {mrg_tready sts_tready}]
set south_outputs [get_ports {mrg_tvalid mrg_tlast mrg_tdata* sts_tvalid sts_tlast sts_tdata*}]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $south_inputs
set_input_delay {*}$core_outside -min 0 $south_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs

# Core reset
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_rst_n}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Ring and core crossings
set ring_registers [all_registers -clock ring_clk]
set core_registers [all_registers -clock core_clk]

# Keep the functional 700 ps bound on the register paths between the clocks. They stay asynchronous
# in shift, and the bound is far inside the 10 ns period.
set_max_delay 700 -ignore_clock_latency -from $ring_registers -to [get_clocks core_clk]
set_max_delay 700 -ignore_clock_latency -from $core_registers -to [get_clocks ring_clk]

# Drop hold on the same crossings, because the receiving side samples the data only after a synchroniser.
set_false_path -hold -from $ring_registers -to [get_clocks core_clk]
set_false_path -hold -from $core_registers -to [get_clocks ring_clk]
