# ---------------------------------------------------------------
# eco_paths.tcl: worst paths into the ID register ECO's logic
# ---------------------------------------------------------------
# A record, not a check: the top's final netlist and parasitics of one
# corner with the bank's timing model, in one mode, read as sign-off reads
# them. For setup and hold it prints the worst path to each group of end
# pins that the ECO changed, in the SDC's unit (ps), and with PATHS_THROUGH
# the worst path through those cells' outputs. A group with no path, or no
# cell to pass through, stops the script.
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

# ===============================================================
# Worst path of a group
# ===============================================================
proc worst_path {delay arguments} {
  set paths [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 1]
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

set groups {}
foreach {name pattern} $::env(PATHS_TO) {
  set pins [get_pins $pattern]
  if {[llength $pins] == 0} {
    error "eco_paths: no pin $pattern"
  }
  lappend groups "to $name" [list -to $pins]
}
if {[info exists ::env(PATHS_THROUGH)] && $::env(PATHS_THROUGH) ne ""} {
  set cells [get_cells $::env(PATHS_THROUGH)]
  if {[llength $cells] == 0} {
    error "eco_paths: no cell $::env(PATHS_THROUGH)"
  }
  lappend groups "through the ECO's gates" [list -through [get_pins -of_objects $cells -filter {direction == output}]]
}

foreach {check delay} {setup max hold min} {
  foreach {name arguments} $groups {
    set path [worst_path $delay $arguments]
    if {$path eq ""} {
      error "eco_paths: no $check path $name in $mode at $corner"
    }
    puts [format "paths %s %s: %s %s worst %.1f ps, %s to %s" $mode $corner $check $name \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
