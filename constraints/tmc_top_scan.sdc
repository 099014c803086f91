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

# Leave setup from scan_en to the shift mode, because the functional period would fail its 5 ns budget.
set_false_path -setup -from [get_ports scan_en]
