# View timing in a fresh timer

set top $::env(CHECK_TOP)
set netlist $::env(CHECK_NETLIST)
set spef $::env(CHECK_SPEF)
set sdc $::env(CHECK_SDC)
set paths $::env(CHECK_PATHS)

# Read the cells, SRAMs and blocks of one corner
foreach liberty $::env(CHECK_LIBERTY) {
  read_liberty $liberty
}

# Read the view
read_verilog $netlist
link_design $top
puts "check: reading $sdc"
read_sdc $sdc
puts "check: read $sdc"

# Read the parasitics after the constraints, so that the port loads reach the timed wires
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "check: cannot read the parasitic annotation report"
  exit 1
}
puts "check: unannotated drivers $unannotated"

# Time as sign-off does
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_cmd_units -time ns
puts "check: setup_ns [format %.6f [worst_slack -max]]"
puts "check: hold_ns [format %.6f [worst_slack -min]]"

# Keep the worst paths beside the figures
report_checks -path_delay max -format full_clock_expanded -digits 4 > $paths
report_checks -path_delay min -format full_clock_expanded -digits 4 >> $paths
puts "check: done"
