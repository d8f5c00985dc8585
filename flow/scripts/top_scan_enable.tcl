# ---------------------------------------------------------------
# top_scan_enable.tcl: group scan enable tree of the top
# ---------------------------------------------------------------
# The flow sources its hooks inside a procedure, so the names that the
# procedures below share are global.
global block dbu enable_cell enable_step taps

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set db          [ord::get_db]
set enable_cell [$db findMaster $::env(SCAN_ENABLE_CELL)]
set enable_step $::env(SCAN_ENABLE_STEP)

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# ===============================================================
# Present tree
# ===============================================================
# The enable leaves the controller's register on QN. Every buffer and
# inverter behind it belongs to the tree that the repair of load and wire
# length built during placement; every other pin is a sink. Most sinks see
# the register's Q, through an odd number of inversions. The few that take
# the enable inverted (the memory wrappers' chip enables) stay on QN itself.
set register {}
foreach inst [$block getInsts] {
  if {[string match {u_stagger.group_scan_en_q*} [$inst getName]]} {
    lappend register $inst
  }
}
if {[llength $register] != 1} {
  error "top_scan_enable: expected one group scan enable register, found [llength $register]"
}
set source_net [[$register findITerm QN] getNet]

set tree_cells     {}
set sinks          {}
set inverted_sinks {}
set queue      [list [list $source_net 0]]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net inversions
  set queue [lrange $queue 1 end]
  if {[llength [$net getBTerms]] > 0} {
    error "top_scan_enable: the enable reaches a port on [$net getName]"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend tree_cells $inst
      lappend queue [list [[$inst findITerm Y] getNet] $inversions]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend tree_cells $inst
      lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
    } elseif {$inversions % 2 == 1} {
      lappend sinks $iterm
    } else {
      lappend inverted_sinks $iterm
    }
  }
}

foreach inst $tree_cells {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
foreach iterm $inverted_sinks {
  $iterm disconnect
  $iterm connect $source_net
}
puts "top_scan_enable: [llength $tree_cells] cells of the old tree removed, [llength $sinks] sinks,\
  [llength $inverted_sinks] on QN"

# ===============================================================
# Tree cells
# ===============================================================
# One cell at a point in microns, driven from a net; returns its output net.
# The cell takes the net's name with _cell added, since a netlist cannot hold
# a cell and a net of one name.
proc enable_cell_at {name master point input} {
  global block dbu
  lassign $point x y
  set inst [odb::dbInst_create $block $master ${name}_cell]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  [$inst findITerm Y] connect $output
  return $output
}

# A chain of buffers at most one step apart from a net at one point along
# a path of straight runs, the path's first corner being that point.
# Returns the list of {point net} after each buffer.
proc enable_chain {name input path} {
  global enable_cell enable_step
  set net   $input
  set step  0
  set stops {}
  foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
    lassign $start xs ys
    lassign $end xe ye
    set run   [expr {abs($xe - $xs) + abs($ye - $ys)}]
    set count [expr {int(ceil($run / $enable_step))}]
    for {set i 1} {$i <= $count} {incr i} {
      set share [expr {double($i) / $count}]
      set point [list [expr {$xs + $share * ($xe - $xs)}] [expr {$ys + $share * ($ye - $ys)}]]
      set net [enable_cell_at ${name}_$step $enable_cell $point $net]
      lappend stops [list $point $net]
      incr step
    }
  }
  return $stops
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ===============================================================
# Root and spines
# ===============================================================
# An inverter beside the register gives the enable its polarity back. Two
# spines leave it: one up the middle of the west column and east along the
# north strip, one east along the south strip and up the east column, 12 um
# inside the die's east edge. Every group of sinks takes the enable from
# the nearest spine buffer.
set root_point [center_of $register]
set root_point [list [expr {[lindex $root_point 0] / $dbu}] [expr {[lindex $root_point 1] / $dbu}]]
set root_net [enable_cell_at scan_enable_root [$db findMaster $::env(SCAN_ENABLE_ROOT_CELL)] $root_point $source_net]

set die     [$block getDieArea]
set width   [expr {[$die dx] / double($dbu)}]
set height  [expr {[$die dy] / double($dbu)}]
set west_x  [expr {$::env(TOP_WEST_COLUMN) / 2.0}]
set north_y [expr {$height - $::env(TOP_SOUTH_STRIP) / 2.0}]
set south_y [expr {$::env(TOP_SOUTH_STRIP) / 2.0}]
set east_x  [expr {$width - 12.0}]
lassign $root_point root_x root_y

set taps [concat \
  [enable_chain scan_enable_north $root_net [list $root_point [list $west_x $root_y] [list $west_x $north_y] [list $east_x $north_y]]] \
  [enable_chain scan_enable_south $root_net [list $root_point [list $root_x $south_y] [list $east_x $south_y] [list $east_x [expr {$height / 2.0}]]]]]

proc nearest_tap {point} {
  global taps
  set best {}
  foreach tap $taps {
    if {$best eq "" || [distance [lindex $tap 0] $point] < [distance [lindex $best 0] $point]} {
      set best $tap
    }
  }
  return $best
}

# ===============================================================
# Banks
# ===============================================================
# Each bank's enable pin is on its north edge, below the north spine.
set top_sinks {}
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] getName] eq "pbc_bank"} {
    set box [$iterm getBBox]
    set pin_point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + 2.16}]]
    lassign [nearest_tap $pin_point] tap_point tap_net
    set stops [enable_chain scan_enable_[[$iterm getInst] getName] $tap_net [list $tap_point [list [lindex $pin_point 0] [lindex $tap_point 1]] $pin_point]]
    set net [expr {[llength $stops] > 0 ? [lindex $stops end 1] : $tap_net}]
    $iterm connect $net
  } else {
    lappend top_sinks $iterm
  }
}

# ===============================================================
# Top's registers
# ===============================================================
# The top's scan registers and clock gates are cut into squares of
# SCAN_ENABLE_REGION um. Each square's sinks, in groups of at most
# SCAN_ENABLE_FANOUT from west to east, hang from a buffer at their middle
# at the end of a chain from the nearest spine buffer.
set region [expr {$::env(SCAN_ENABLE_REGION) * $dbu}]
foreach iterm $top_sinks {
  lassign [center_of [$iterm getInst]] x y
  lappend squares([expr {int($x / $region)}],[expr {int($y / $region)}]) [list $x $y $iterm]
}

set fanout    $::env(SCAN_ENABLE_FANOUT)
set leaves    0
foreach square [lsort -dictionary [array names squares]] {
  set members [lsort -real -index 0 $squares($square)]
  for {set first 0} {$first < [llength $members]} {incr first $fanout} {
    set group [lrange $members $first [expr {$first + $fanout - 1}]]
    set xs [lmap member $group {lindex $member 0}]
    set ys [lmap member $group {lindex $member 1}]
    set point [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $dbu}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $dbu}]]
    lassign [nearest_tap $point] tap_point tap_net
    set name  scan_enable_[string map {, _} $square]_$first
    set stops [enable_chain $name $tap_net [list $tap_point [list [lindex $point 0] [lindex $tap_point 1]] $point]]
    if {[llength $stops] > 0} {
      set leaf_net [lindex $stops end 1]
    } else {
      set leaf_net [enable_cell_at ${name}_leaf $enable_cell $point $tap_net]
    }
    foreach member $group {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    incr leaves
  }
}

# ===============================================================
# Legal places, then repair
# ===============================================================
# Repair then sizes and buffers the tree against the enable's real bound.
detailed_placement
puts "top_scan_enable: [llength $taps] spine buffers, $leaves leaf groups in [array size squares] squares"

source [file join [file dirname [info script]] cts_repair.tcl]
