# ---------------------------------------------------------------
# check_floorplan.tcl: placed design against floorplan and scan targets
# ---------------------------------------------------------------
# Cells are judged against the keep-outs only once they are legal, after
# global placement.
set level  $::env(CHECK_LEVEL)
set odb    $::env(CHECK_ODB)
set legal  [expr {![string match *_gp* [file tail $odb]]}]
puts "info  $odb"
read_db $odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures {}

proc check {condition text} {
  upvar 1 failures failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    lappend failures $text
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ===============================================================
# Targets from the plan
# ===============================================================
# Edges name port patterns; a port may match one edge only. The clock of the
# bank enters at the middle of its south edge, that of the top at the
# southwest corner.
switch $level {
  bank {
    set edges [dict create \
      south {clk rst_n wr_* inv_*} \
      north {rd_* err_* init_done scan_*}]
    set clock_place  {south middle}
    set pins_face    {fakeram* centre}
    set max_layer    M6
    set supply_layer M6
    set utilization  {50.0 55.0}
    set non_scan     {}
  }
  top {
    set edges [dict create \
      west  {ing_*} \
      south {clk rst_n tail_*} \
      east  {rd_* desc_*} \
      north {cfg_* test_mode scan_*}]
    set clock_place  {south west}
    set pins_face    {fakeram* west pbc_bank any}
    set max_layer    M7
    set supply_layer M9
    set utilization  {}
    set non_scan     $::env(NON_SCAN_FLOPS)
  }
  default {
    error "check_floorplan: no targets for level $level"
  }
}

# ===============================================================
# Routing layers
# ===============================================================
check {$::env(MAX_ROUTING_LAYER) eq $max_layer} "signal routing ends at $max_layer (flow: $::env(MAX_ROUTING_LAYER))"

set tech      [[ord::get_db] getTech]
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
set high_pins {}
set supply_pins_ok 1
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply && [$layer getName] ne $supply_layer} {
        set supply_pins_ok 0
      }
      if {!$supply && [$layer getRoutingLevel] > $max_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check {[llength $high_pins] == 0} "no signal pin above $max_layer ([llength $high_pins] found)"
check {$supply_pins_ok} "supply pins on $supply_layer"

# ===============================================================
# Pin edges
# ===============================================================
proc edge_of {bterm die} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {$box eq ""} {
    return unplaced
  }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set misplaced {}
set unassigned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted {}
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend wanted $edge
      }
    }
  }
  if {[llength [lsort -unique $wanted]] != 1} {
    lappend unassigned $name
  } elseif {[edge_of $bterm $die] ne [lindex $wanted 0]} {
    lappend misplaced "$name ([edge_of $bterm $die], not [lindex $wanted 0])"
  }
}
check {[llength $unassigned] == 0} "every port has one edge ([llength $unassigned] without: [lrange $unassigned 0 4])"
check {[llength $misplaced] == 0} "ports on their edges ([llength $misplaced] off: [lrange $misplaced 0 4])"

set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_x   [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0}]
lassign $clock_place clock_edge clock_spot
if {$clock_spot eq "middle"} {
  set target [expr {([$die xMin] + [$die xMax]) / 2.0}]
} else {
  set target [$die xMin]
}
set clock_off [um [expr {abs($clock_x - $target)}]]
check {$clock_off <= 5.0} [format "clk at the %s of the %s edge (%.1f um off)" $clock_spot $clock_edge $clock_off]

# ===============================================================
# Macros: orientation, pins toward the logic, keep-outs
# ===============================================================
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
check {[llength $macros] > 0} "macros found ([llength $macros])"

# Macro pins face the logic: the core's middle in the bank, the allocator in
# the west column at the top. Banks have their pins on both long edges.
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
foreach inst $macros {
  set name   [$inst getName]
  set box    [$inst getBBox]
  set facing any
  dict for {pattern side} $pins_face {
    if {[string match $pattern [[$inst getMaster] getName]] && $facing eq "any"} {
      set facing $side
    }
  }

  set pin_x 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set pin_x [expr {$pin_x + $x}]
      incr pin_count
    }
  }
  set pin_x [expr {$pin_x / max(1, $pin_count)}]
  set mid_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  switch $facing {
    centre  { set faces [expr {($pin_x - $mid_x) * ($centre_x - $mid_x) > 0}] }
    west    { set faces [expr {$pin_x < $mid_x}] }
    default { set faces 1 }
  }
  check {[$inst getOrient] in {R0 MY} && $faces} "macro $name [$inst getOrient], pins facing $facing"
}

set blocked_rows 0
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set lx [expr {[$box xMin] - $halo_x}]
  set ly [expr {[$box yMin] - $halo_y}]
  set ux [expr {[$box xMax] + $halo_x}]
  set uy [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $ux && [$r xMax] > $lx && [$r yMin] < $uy && [$r yMax] > $ly} {
      incr blocked_rows
    }
  }
  if {$legal} {
    foreach cell $cells {
      set c [$cell getBBox]
      if {[$c xMin] < $ux && [$c xMax] > $lx && [$c yMin] < $uy && [$c yMax] > $ly} {
        lappend intruders "[$cell getName] near [$inst getName]"
      }
    }
  }
}
set keep_out "$::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um"
check {$blocked_rows == 0} "no row inside the keep-outs of $keep_out ($blocked_rows found)"
if {$legal} {
  check {[llength $intruders] == 0} "no cell inside the keep-outs ([llength $intruders] found)"
}

# ===============================================================
# Top outline and bank row
# ===============================================================
if {$level eq "top"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  check {abs($aspect - 1.6) <= 0.016} [format "die %.3f x %.3f um, %.3f:1" [um [$die dx]] [um [$die dy]] $aspect]

  set banks [lsort -real -index 0 [lmap inst $macros {
    if {[[$inst getMaster] getName] ne "pbc_bank"} continue
    list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]
  }]]
  check {[llength $banks] == 4} "four banks ([llength $banks] found)"
  set widest 0.0
  set rows [lsort -unique [lmap bank $banks {lindex $bank 2}]]
  for {set k 1} {$k < [llength $banks]} {incr k} {
    set widest [expr {max($widest, [um [expr {[lindex $banks $k 0] - [lindex $banks [expr {$k - 1}] 1]}]])}]
  }
  check {[llength $rows] == 1} "banks in one row"
  check {$widest <= 12.0} [format "channels between banks at most 12 um (widest %.3f um)" $widest]
}

# ===============================================================
# Utilization
# ===============================================================
set area 0.0
foreach inst [$block getInsts] {
  set box  [$inst getBBox]
  set area [expr {$area + [um [$box dx]] * [um [$box dy]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set percent   [expr {100.0 * $area / $core_area}]
if {[llength $utilization] == 2} {
  lassign $utilization low high
  check {$percent >= $low && $percent <= $high} [format "utilization %.1f%% within %.1f to %.1f%%" $percent $low $high]
} else {
  puts [format "info  utilization %.1f%%" $percent]
}

# ===============================================================
# Scan
# ===============================================================
# A scan enable may reach its flops through buffers and inverters, in an
# even number of inversions.
proc enable_source {net} {
  set inversions 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $inversions]
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return [list [$net getName] $inversions]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# The flow's scan enable, a net or an instance pin, gives the source that
# every scan flop's enable must come from.
if {[regexp {^(.+)/([^/]+)$} $::env(SCAN_ENABLE_NET) -> inst_name pin_name]} {
  set reference [[[$block findInst $inst_name] findITerm $pin_name] getNet]
} else {
  set reference [$block findNet $::env(SCAN_ENABLE_NET)]
}
lassign [enable_source $reference] scan_enable reference_inversions

set plain {}
set off_enable {}
set flops 0
set sources [dict create]
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    continue
  }
  incr flops
  set exempt 0
  foreach pattern $non_scan {
    if {[string match $pattern [$inst getName]]} {
      set exempt 1
    }
  }
  if {$exempt} {
    continue
  }
  if {![string match SDFH* $master]} {
    lappend plain [$inst getName]
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {![dict exists $sources $net]} {
    dict set sources $net [enable_source $net]
  }
  lassign [dict get $sources $net] source inversions
  if {$source ne $scan_enable || ($inversions - $reference_inversions) % 2 != 0} {
    lappend off_enable [$inst getName]
  }
}
check {$flops > 0} "flops found ($flops)"
check {[llength $plain] == 0} "every flop a scan flop ([llength $plain] plain: [lrange $plain 0 4])"
check {[llength $off_enable] == 0} "every scan enable driven from $scan_enable ([llength $off_enable] not)"

if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] of the targets missed"
  exit 1
}
puts "check_floorplan: all targets met"
