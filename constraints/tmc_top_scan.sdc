# Collector top, scan enable for layout repair

# The flow reads this file after the functional constraints, which hold scan_en at 0, so that
# the enable's paths to the scan flops, clock gates and SRAM enables get hold repair
set scan_period 10000

# Budget reference
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival core_clk]

# Scan enable
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$scan_outside -max [expr {0.50 * $scan_period}] [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_en]

# Give setup from scan_en ten functional periods (7.35 ns from the clock edge). The shift mode
# signs it off at 10 ns, where the enable arrives at 5 ns and the lanes take it at 7 ns. Left
# without setup, hold repair strung buffers along the tree until it reached lane 3 180 ps late
# in flat timing. Hold stays at the launch edge. The ring_clk registers keep the false path
# below, since their shift period is the ring's own.
set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path -hold 9 -from [get_ports scan_en] -to [get_clocks core_clk]
set_false_path -setup -from [get_ports scan_en] -to [get_clocks ring_clk]
