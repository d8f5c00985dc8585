# ---------------------------------------------------------------
# abstract.tcl: layout and one corner's timing view of a partition
# ---------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "abstract: one corner a session, not $corner"
}

# Constraints without driving cells
# write_timing_model counts a port's driving cell into every arc, which
# would make the top read the partition's hold 25 ps better than flat timing.
set sdc_in  [open $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).sdc]
set sdc_out [open $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics of the routed layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.spef
read_spef $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.spef
set_propagated_clock [all_clocks]

# The top's tree gives the clock its source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib

# Every layer that the partition uses is blocked over its whole die, so the
# top crosses it on M7 alone.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
