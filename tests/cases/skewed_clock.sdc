# Skewed clock case

create_clock -name clk -period 735.29 [get_ports clk]
set_clock_uncertainty -setup 22.1 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_delay -clock clk 0 [get_ports d]
set_output_delay -clock clk 0 [get_ports q]
