# Tile lane, functional mode

# core_clk
# The clock raise by ECO sets CORE_PERIOD to 709.22 ps, and every port share below follows it.
set core_period 735.29
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 22.1 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable
# Hold scan_en low because it is static in functional operation. The shift mode times its paths.
set_case_analysis 0 [get_ports scan_en]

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

# Budget derivation
# A budget is the top's part of a one-cycle path between a lane port and a register of the top,
# or of the next lane on the register chain. Kit figures at SS with the 5% derate: scan flop clock
# to output 70 ps, buffer stage 40 ps, 2:1 mux 35 ps, setup 42 ps, buffered M4 about 45 ps per
# 100 um. Port registers of each level stay within 30 ps of their mean arrival, so registers of
# the two levels can be 60 ps apart.
#   north inputs from the skid buffers above the lane, whose parked entries reach the pin through
#   two muxes with selects fanned out to 257 bits: 70 + 3 x 30 + 2 x 35 + 60 = 290 ps, 40% (294 ps)
#   north readys into the skid-buffer control and clock-gate enables: 3 x 40 + 40 + 42 + 60 = 262 ps, 40%
#   south inputs from the grant, link and engine registers, the far grant 220 um away:
#   70 + 100 + 60 = 230 ps, 35% (257 ps)
#   south outputs to the chain stages, links and engines behind a mux, up to 220 um away:
#   100 + 35 + 42 + 60 = 237 ps, 35% (257 ps)
#   register chain, lane to lane with no register of the top between: the wire and clock offset
#   take 30%, and the lane keeps the other 70% inside. The chain's output register drives
#   reg_out through buffers only, 70 + 45 + 40 = 155 ps, 20% (147 ps) with the flop at the pin.
#   The input side decodes the message and selects the read data, so it keeps 50% (368 ps).
#   core_rst_n from the lane's copy in the reset pipeline, placed by the pin: 70 + 40 + 60 = 170 ps, 25%
#   scan ports wired to the top's own scan ports: the top's 50% and one buffer stage, 55%
set north_in_share 0.40
set north_out_share 0.40
set south_in_share 0.35
set south_out_share 0.35
set chain_in_share 0.50
set chain_out_share 0.80
set reset_share 0.25
set scan_share 0.55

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

# Scan chains
set_input_delay {*}$core_outside -max [expr {$scan_share * $core_period}] [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max [expr {$scan_share * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
