# Tile lane, scan shift mode

# core_clk
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM derates
# Derate the SRAMs by 10% each way, because their Liberty has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budget reference
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Budget shares
# The data ports keep their functional shares, now of the 10 ns shift period.
# scan_en reaches the lane through the top's port (50% outside) and its distribution tree along
# the whole die, so the lane takes 70% as outside.
set north_in_share 0.40
set north_out_share 0.40
set south_in_share 0.35
set south_out_share 0.35
set chain_in_share 0.50
set chain_out_share 0.80
set reset_share 0.25
set scan_share 0.55
set scan_enable_share 0.70

# Scan enable
set_input_delay {*}$core_outside -max [expr {$scan_enable_share * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Scan chains
set_input_delay {*}$core_outside -max [expr {$scan_share * $core_period}] [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max [expr {$scan_share * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Decision and sample streams
set north_inputs [get_ports {dec_tvalid dec_tlast dec_tdata* smp_tvalid smp_tlast smp_tdata*}]
set north_outputs [get_ports {dec_tready smp_tready}]
set_input_delay {*}$core_outside -max [expr {$north_in_share * $core_period}] $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max [expr {$north_out_share * $core_period}] $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# Records, statistics and edge columns
set south_inputs [get_ports {rec_grant rec_grant_row st_ready edgel_ready edger_ready}]
set south_outputs [get_ports {rec_valid rec_last rec_data* st_valid st_last st_data* edgel_valid edgel_last edgel_data* edger_valid edger_last edger_data*}]
set_input_delay {*}$core_outside -max [expr {$south_in_share * $core_period}] $south_inputs
set_input_delay {*}$core_outside -min 0 $south_inputs
set_output_delay {*}$core_outside -max [expr {$south_out_share * $core_period}] $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs

# Register chain
set chain_inputs [get_ports {reg_in_valid reg_in_data*}]
set chain_outputs [get_ports {reg_out_valid reg_out_data*}]
set_input_delay {*}$core_outside -max [expr {$chain_in_share * $core_period}] $chain_inputs
set_input_delay {*}$core_outside -min 0 $chain_inputs
set_output_delay {*}$core_outside -max [expr {$chain_out_share * $core_period}] $chain_outputs
set_output_delay {*}$core_outside -min 0 $chain_outputs

# Core reset
set_input_delay {*}$core_outside -max [expr {$reset_share * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
