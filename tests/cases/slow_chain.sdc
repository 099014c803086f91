# Slow chain case

set core_period 735.29
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 22.1 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_input_delay -clock core_clk 0 [get_ports d]
set_output_delay -clock core_clk 0 [get_ports q]
