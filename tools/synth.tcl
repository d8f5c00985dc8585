# ---------------------------------------------------------------
# synth.tcl: gatesyn script for one level at the slow corner
# ---------------------------------------------------------------
set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT)

# Libraries
# The cell libraries come first, since the first file sets the units; the
# macro views are typical only and follow them.
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# Registers
# Keep every register of the RTL under its own name and polarity, so that
# sign-off's RTL check and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

# Sources
read_rtl -top $top {*}$::env(SYNTH_RTL)

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates
# An always-enabled gate would otherwise be dropped.
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# Build
synthesize -stages $out_dir/stages

# Results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_delay max -group_path_count 10 > $out_dir/synth_paths.txt
report_estimate > $out_dir/synth_estimate.txt
write_netlist $out_dir/$top.v
