# ---------------------------------------------------------------
# trunk_report.tcl: the bank clock trunks stage by stage
# ---------------------------------------------------------------
# A record, not a check. The top's final layout, its extracted parasitics
# and the bank's timing model of one corner, in mode func, as
# clock_split.tcl reads them. Arrivals are the mean of the early and late
# rising arrival from the clk pin, so they add up to clock_split's figures.
set corner $::env(TRUNK_CORNER)

foreach file [list $::env(TRUNK_ODB) $::env(TRUNK_SPEF) $::env(TRUNK_SDC) {*}$::env(TRUNK_LIBS)] {
  if {![file readable $file]} {
    error "trunk_report: $file is missing"
  }
}
foreach lib $::env(TRUNK_LIBS) {
  read_liberty $lib
}
read_db $::env(TRUNK_ODB)

read_spef $::env(TRUNK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TRUNK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TRUNK_SPEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\(clk \^\) r (\S+):(\S+) } $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "trunk_report: no rising arrival of clk at $pin"
}

proc slew {pin} {
  return [get_property [sta::find_pin $pin] slew_max_rise]
}

# Pin and wire capacitance of a net, the upper end of the timer's range
proc loads {net} {
  with_output_to_variable text [list report_net -digits 3 $net]
  if {![regexp {Pin capacitance: (?:\S+-)?(\S+)} $text -> pin]
      || ![regexp {Wire capacitance: (?:\S+-)?(\S+)} $text -> wire]} {
    error "trunk_report: no capacitance of $net"
  }
  return [list $pin $wire]
}

# Routed length by layer and count of each via of a net. Every routed
# segment is a straight run from the point before it.
proc routing {net} {
  set lengths [dict create]
  set vias    [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths $vias]
  }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set from [$path cget -point]
    while {[$paths getNextShape $shape]} {
      set to [$shape cget -point]
      if {[[$shape cget -shape] isVia]} {
        set via [[$shape cget -shape] getTechVia]
        dict incr vias [expr {$via eq "NULL" ? "generated" : [$via getName]}]
      } else {
        set run [expr {(abs([$to getX] - [$from getX]) + abs([$to getY] - [$from getY])) / 1000.0}]
        dict set lengths [[$shape cget -layer] getName] \
          [expr {[dict exists $lengths [[$shape cget -layer] getName]] \
                   ? [dict get $lengths [[$shape cget -layer] getName]] + $run : $run}]
      }
      set from $to
    }
  }
  return [list $lengths $vias]
}

proc center {object} {
  global dbu
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc input_of {inst} {
  foreach name {A CLK} {
    if {[set iterm [$inst findITerm $name]] ne "NULL"} {
      return $iterm
    }
  }
  error "trunk_report: [$inst getName] has no clock input"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc add_to {totals_name items} {
  upvar 1 $totals_name totals
  dict for {key value} $items {
    dict set totals $key [expr {[dict exists $totals $key] ? [dict get $totals $key] + $value : $value}]
  }
}

proc layers_text {lengths} {
  set words {}
  foreach layer [lsort -decreasing [dict keys $lengths]] {
    if {[dict get $lengths $layer] >= 0.05} {
      lappend words [format "%s %.1f" $layer [dict get $lengths $layer]]
    }
  }
  return [join $words {, }]
}

# ===============================================================
# Trunks
# ===============================================================
# Each bank's clock is traced back from its clk pin to the clk port, and
# the top's from the tap's input. A stage is a driving cell and the net
# that it drives. Wire delay runs from the driver's output to the next
# stage's input, and the stage's span is the distance between the two
# pins.
set banks [lsort [lmap cell [get_cells -filter {ref_name == pbc_bank}] { get_full_name $cell }]]
if {[llength $banks] != 4} {
  error "trunk_report: [llength $banks] instances of pbc_bank, not 4"
}
set ends {}
foreach bank $banks {
  lappend ends $bank [[$block findInst $bank] findITerm clk]
}
set tap_net [$block findNet clock_tap]
if {$tap_net eq "NULL" || [driver_of $tap_net] eq "NULL"} {
  error "trunk_report: no driven net clock_tap"
}
lappend ends tap [input_of [[driver_of $tap_net] getInst]]

foreach {bank sink} $ends {
  lassign [center $sink] pin_x pin_y
  puts [format "trunk %s %s: end %s at (%.2f, %.2f)" $corner $bank [pin_name $sink] $pin_x $pin_y]

  set stages {}
  while {[set driver [driver_of [$sink getNet]]] ne "NULL"} {
    set stages [linsert $stages 0 [list $driver $sink]]
    set sink [input_of [$driver getInst]]
  }

  puts [format "trunk %s %s: %-38s %-22s %7s %6s %5s %6s %7s %7s %7s %7s %7s %7s %7s" $corner $bank \
          stage cell x y loads pin_fF wire_fF span_um wire_um cell_ps wire_ps slew_ps arrival]
  set trunk_lengths [dict create]
  set trunk_vias    [dict create]
  set trunk_wire_cap 0.0
  set trunk_pin_cap  0.0
  foreach stage $stages {
    lassign $stage driver load
    set inst [$driver getInst]
    set net  [$driver getNet]
    lassign [center $inst] x y
    lassign [center $driver] driver_x driver_y
    lassign [center $load] load_x load_y
    lassign [loads [$net getName]] pin_cap wire_cap
    lassign [routing $net] lengths vias
    set routed [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    set input  [arrival [pin_name [input_of $inst]]]
    set output [arrival [pin_name $driver]]
    set reached [arrival [pin_name $load]]
    puts [format "trunk %s %s: %-38s %-22s %7.2f %6.2f %5d %6.2f %7.2f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" \
            $corner $bank [$inst getName] [[$inst getMaster] getName] $x $y \
            [expr {[llength [$net getITerms]] - 1}] $pin_cap $wire_cap \
            [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}] $routed [expr {$output - $input}] \
            [expr {$reached - $output}] [slew [pin_name $load]] $reached]
    puts [format "trunk %s %s:   %s: %s; vias %s" $corner $bank [$net getName] [layers_text $lengths] \
            [join [lmap {cut count} $vias {list $cut $count}] {, }]]
    if {[string match clock_trunk* [$inst getName]]} {
      add_to trunk_lengths $lengths
      add_to trunk_vias $vias
      set trunk_wire_cap [expr {$trunk_wire_cap + $wire_cap}]
      set trunk_pin_cap  [expr {$trunk_pin_cap + $pin_cap}]
    }
  }

  # From the first trunk buffer's output to the end
  puts [format "trunk %s %s: trunk buffers' wire %.1f um (%s), vias %d, wire %.1f fF, pins %.1f fF, arrival %.1f ps" \
          $corner $bank [tcl::mathop::+ 0.0 {*}[dict values $trunk_lengths]] [layers_text $trunk_lengths] \
          [tcl::mathop::+ 0 {*}[dict values $trunk_vias]] $trunk_wire_cap $trunk_pin_cap $reached]
}
