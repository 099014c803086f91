# Synthesis script

# Settings come from the environment that tools.mk sets
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

# Read the slow corner, all three Vt flavours
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Keep flops with a scan twin only
set_dont_use {*DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF* *DFFASRHQN* DHL* DLL*}

# Keep registers as written, so the RTL check can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $::env(SYNTH_THREADS)

# Read the RTL
foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Price the leakage of faster twins up, to hold SLVT well under 28% of the cells before repair
set_layout_estimate -figures {leak_price 0.15}

# Gate register enables with the kit's clock gate. Without it the enables became hold
# multiplexers, 45,000 more cells in the lane and 125 ps more on its worst path. The level's
# ungated registers keep their multiplexer, where the enable arrives too late for a gate.
set gating_options {-cells ICGx2_ASAP7_75t_R -min_bits 4}
if {$::env(SYNTH_UNGATED) ne ""} {
  lappend gating_options -except $::env(SYNTH_UNGATED)
}
set_clock_gating {*}$gating_options

# Build at the slow corner
synthesize -stages $out_dir/stages

report_results
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_cell_usage -flat > $out_dir/synth_cells.txt

write_netlist -flat $::env(SYNTH_NETLIST)
