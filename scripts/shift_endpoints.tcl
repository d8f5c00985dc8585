# ---------------------------------------------------------------
# shift_endpoints.tcl: endpoints of paths between shift groups
# ---------------------------------------------------------------
# Lists, by class, the endpoints of timed paths from one group clock to
# another in shift mode, after the mode's case analysis on the scan
# enables. These are the paths that the 4 ns bound of the shift
# constraints covers.
foreach lib $::env(SHIFT_LIBS) {
  read_liberty $lib
}
read_db $::env(SHIFT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set groups [lsort [lmap clock [get_clocks shift_g*] {get_name $clock}]]
if {[llength $groups] != 5} {
  error "shift_endpoints: expected 5 group clocks, found [llength $groups]"
}

# Class of an endpoint pin
proc pin_class {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell   [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {} name
  if {[string match fakeram* $master]} {
    return "memory $name"
  }
  if {[string match pbc_bank $master]} {
    return "partition $name"
  }
  if {[string match ICG* $master]} {
    return "clock gate $name"
  }
  if {[string match SDF* $master]} {
    return "scan register $name"
  }
  return "other $master/$name"
}

array set count {}
array set example {}
set total 0
foreach from $groups {
  foreach to $groups {
    if {$from eq $to} {
      continue
    }
    foreach path [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
                    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin   [get_property $path endpoint]
      set class [pin_class $pin]
      incr count($class)
      incr total
      if {![info exists example($class)]} {
        set example($class) "[get_full_name $pin] ($from to $to, slack [format %.1f [get_property $path slack]] ps)"
      }
    }
  }
}

puts "shift_endpoints: $total endpoints of paths between group clocks"
foreach class [lsort [array names count]] {
  puts [format "shift_endpoints: %6d  %-28s e.g. %s" $count($class) $class $example($class)]
}
