# ---------------------------------------------------------------
# strobe_report.tcl: scan outputs against the strobe after a capture
# ---------------------------------------------------------------
# The top's final netlist and parasitics of one corner with the bank's
# timing model, in capture mode with the constraints given, read as
# sign-off reads them. For each scan output it takes the worst setup path
# that clk captures, the tester's strobe, and prints the group clock that
# launches it, its arrival from the capture edge at the clk pin and its
# slack. Group g's chains must end on scan_out bits 8g to 8g + 7
# (doc/integration.rst, section 5.5). A bit with no path against clk, one
# launched by another group's clock, or a report that does not parse
# stops the script with an error, after every bit has been read.
set corner $::env(STROBE_CORNER)

foreach file [list $::env(STROBE_NETLIST) $::env(STROBE_SPEF) {*}$::env(STROBE_SDC) {*}$::env(STROBE_LIBS)] {
  if {![file readable $file]} {
    error "strobe_report: $file is missing"
  }
}
foreach lib $::env(STROBE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(STROBE_NETLIST)
link_design pbc_top

read_spef $::env(STROBE_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(STROBE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(STROBE_SPEF)

# The capture edge: group clocks rise on clk's ninth edge
set reference [get_clocks clk]
set period    [get_property $reference period]
set capture   [expr {4 * $period}]

set faults {}
set worst   [dict create]
set outputs [get_ports scan_out*]
if {[llength $outputs] != 40} {
  lappend faults "[llength $outputs] scan outputs, not 40"
}
foreach port $outputs {
  set name [get_full_name $port]
  if {![regexp {^scan_out\[([0-9]+)\]$} $name - bit]} {
    lappend faults "$name: not a bit of scan_out"
    continue
  }
  set group [expr {$bit / 8}]
  set found {}
  foreach path [find_timing_paths -path_delay max -to $port -group_path_count 10 -endpoint_path_count 10] {
    if {[get_full_name [get_property $path endpoint_clock]] eq "clk"} {
      set found $path
      break
    }
  }
  if {$found eq ""} {
    lappend faults "$name: no path that clk captures"
    continue
  }
  set launch  [get_full_name [get_property $found startpoint_clock]]
  set slack   [get_property $found slack]
  set points  [get_property $found points]
  set arrival [expr {[get_property [lindex $points end] arrival] - $capture}]
  if {![regexp {_g([0-9])$} $launch - launched] || $launched != $group} {
    lappend faults "$name: launched by $launch, not by group $group"
  }
  set bound [expr {($group + 1) * $period}]
  puts [format "strobe %s: %-13s group %d, bound %.0f ps, arrival %.1f ps, slack %.1f ps, from %s" $corner $name \
          $group $bound $arrival $slack [get_full_name [get_property $found startpoint]]]
  if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
    dict set worst $group [list $slack $arrival $bit]
  }
}

dict for {group figures} $worst {
  lassign $figures slack arrival bit
  puts [format "strobe %s: group %d worst scan_out\[%d\], arrival %.1f ps, slack %.1f ps" $corner $group $bit \
          $arrival $slack]
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "strobe $corner: FAIL $fault"
  }
  error "strobe_report: [llength $faults] faults"
}
puts "strobe $corner: every scan output timed against the strobe of its group"
