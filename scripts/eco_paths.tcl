# ---------------------------------------------------------------
# eco_paths.tcl: the worst paths through the counter ECO's gates
# ---------------------------------------------------------------
# A record, not a check: the top's final netlist and parasitics of one
# corner with the bank's timing model, in one mode, read as sign-off reads
# them. For setup and hold it prints the worst path through any pin of a
# gate that the ECO added (cells named eco_counters_*), its slack and its
# end points, in the SDC's unit (ps). No such gate, or no path through them, stops the script.
set corner $::env(PATHS_CORNER)
set mode   $::env(PATHS_MODE)

foreach file [list $::env(PATHS_NETLIST) $::env(PATHS_SPEF) {*}$::env(PATHS_SDC) {*}$::env(PATHS_LIBS)] {
  if {![file readable $file]} {
    error "eco_paths: $file is missing"
  }
}
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PATHS_NETLIST)
link_design pbc_top

# Parasitics before the constraints, so that the port budgets' reference
# registers are chosen on the extracted tree, and again after them
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(PATHS_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

set cells [get_cells eco_counters_*]
if {[llength $cells] == 0} {
  error "eco_paths: no cell eco_counters_* in the netlist"
}
set pins [get_pins -of_objects $cells -filter {direction == output}]
puts [format "paths %s %s: %d gates of the ECO" $mode $corner [llength $cells]]

foreach {check delay} {setup max hold min} {
  # One path a path group comes back: the worst is the least of them.
  set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1]
  if {[llength $paths] == 0} {
    error "eco_paths: no $check path through the ECO's gates in $mode at $corner"
  }
  set path  [lindex $paths 0]
  foreach candidate $paths {
    if {[get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  set slack [get_property $path slack]
  set from  [get_full_name [get_property $path startpoint]]
  set to    [get_full_name [get_property $path endpoint]]
  puts [format "paths %s %s: %s worst %.1f ps, %s to %s" $mode $corner $check $slack $from $to]
  report_checks -path_delay $delay -through $pins -from [get_property $path startpoint] \
    -to [get_property $path endpoint] -format full_clock_expanded -digits 1
}
