# ---------------------------------------------------------------
# eco_route.tcl: routes an ECO's changed nets, all others held
# ---------------------------------------------------------------
# The router moves neighbouring nets and clock wiring of a routed design,
# whatever their wire type or dont_touch. Every net outside ECO_NETS
# therefore becomes special for the route, with each shape of its wire
# copied as special wiring, and gets its own wire back afterwards,
# unchanged.
set_thread_count $::env(NUM_CORES)

# Patched design
# The database keeps what its DEF leaves out (soft blockages, dont_touch
# flags, global connections and the layout tool's own properties), so it
# is read where given.
if {[info exists ::env(ECO_ODB)] && $::env(ECO_ODB) ne ""} {
  read_db $::env(ECO_ODB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(ECO_DEF)
}
source $::env(FASTROUTE_TCL)

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)/6_0_eco_route

# ===============================================================
# Changed nets
# ===============================================================
set changed [dict create]
set file [open $::env(ECO_NETS)]
foreach name [split [read $file] \n] {
  set name [string trim $name]
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: changed net $name is not in the design"
  }
  if {[$net isSpecial]} {
    error "eco_route: changed net $name is a special net"
  }
  dict set changed $name $net
}
close $file

# A changed net that still has wiring is routed anew.
set cleared 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco_route: [dict size $changed] changed nets, $cleared of them still had wiring"

set instances_before [llength [$block getInsts]]

# ===============================================================
# Held nets
# ===============================================================
# Each held net keeps its wire, detached, and takes a copy of its shapes
# as special wiring: wire segments with their widths and end extensions,
# patches and vias, so that the router sees exactly the drawn metal.
#
# Special wiring carries no non-default rule, so new wires would come to
# the default spacing of clock wiring. For the first route each segment
# under a rule therefore gets a second, wider copy, grown by the rule's
# spacing less the layer's.
set held          [dict create]
set keep_out      {}
set rule_segments {}
set unrouted      {}
set shape      [odb::dbShape]
set shapes     [odb::dbWireShapeItr]
set paths      [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
    continue
  }

  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }

  # Wide copies of rule segments
  if {[$net getNonDefaultRule] ne "NULL"} {
    set wide "NULL"
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      set rule [odb::dbWirePath_rule_get $path]
      while {[$paths getNextShape $path_shape]} {
        set segment [odb::dbWirePathShape_shape_get $path_shape]
        if {$rule eq "NULL" || [$segment isVia]} {
          continue
        }
        set layer      [$segment getTechLayer]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL" || [$layer_rule getSpacing] <= [$layer getSpacing]} {
          continue
        }
        set spacing [$layer_rule getSpacing]
        set grow    [expr {$spacing - [$layer getSpacing]}]
        set box     [$segment getBox]
        if {$wide eq "NULL"} {
          set wide [odb::dbSWire_create $net ROUTED]
          lappend keep_out $wide
        }
        odb::dbSBox_create $wide $layer [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
          [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}] NONE
        lappend rule_segments [list [$net getName] [$layer getName] $spacing \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  $wire detach
  $net setSpecial
  dict set held [$net getName] $wire
}

# A routable net outside the list without wiring would be routed here
# without being named as changed.
if {[llength $unrouted]} {
  error "eco_route: [llength $unrouted] unrouted nets are not in ECO_NETS: [lrange $unrouted 0 19]"
}
puts "eco_route: [dict size $held] nets held, [llength $rule_segments] segments under a non-default rule"

# ===============================================================
# Routing
# ===============================================================
# The first route sees the wide copies. Its count of violations holds
# the pairs that they make with other held wiring, so it has a report of
# its own and the second route's count is the one that stands.
global_route -congestion_report_file ${reports}_congestion.rpt
detailed_route -output_drc ${reports}_drc_wide.rpt -droute_end_iter 64 -verbose 1

foreach wide $keep_out {
  odb::dbSWire_destroy $wide
}
detailed_route -output_drc ${reports}_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]

# Antennas
# ASAP7's technology LEF holds no antenna rules, so the check finds none
# on this kit. A repair on another would add diodes, which the instance
# count below shows.
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route -output_drc ${reports}_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
  incr round
}

# ===============================================================
# Held nets back
# ===============================================================
dict for {name wire} $held {
  set net [$block findNet $name]
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}

# ===============================================================
# Checks
# ===============================================================
set antennas [check_antennas -report_file ${reports}_antennas.log]
set added    [expr {[llength [$block getInsts]] - $instances_before}]
set routed   [design_is_routed -verbose]
if {$added} {
  check_placement -verbose
}

# Metal of the changed nets
set metal {}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      set box [$shape getBox]
      lappend metal [list $name [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    lassign [$shape getViaXY] x y
    foreach box [$via getBoxes] {
      lappend metal [list $name [[$box getTechLayer] getName] \
        [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
  }
}

# Design rules of the whole layout, with every net regular again
drt::check_drc -output_file ${reports}_drc_check.rpt
set file [open ${reports}_drc_check.rpt]
set checked [regexp -all -line {^\s*violation type} [read $file]]
close $file

# Non-default spacing
# New metal on the layer of a rule segment must keep the rule's spacing
# from it. Segments are sorted into bins of 1 um.
set bin 1000
array set bins {}
foreach segment $rule_segments {
  lassign $segment - - spacing x0 y0 x1 y1
  for {set bx [expr {($x0 - $spacing) / $bin}]} {$bx <= ($x1 + $spacing) / $bin} {incr bx} {
    for {set by [expr {($y0 - $spacing) / $bin}]} {$by <= ($y1 + $spacing) / $bin} {incr by} {
      lappend bins($bx,$by) $segment
    }
  }
}
set near {}
foreach box $metal {
  lassign $box name layer x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![info exists bins($bx,$by)]} {
        continue
      }
      foreach segment $bins($bx,$by) {
        lassign $segment owner segment_layer spacing a0 b0 a1 b1
        set dx [expr {max(0, $a0 - $x1, $x0 - $a1)}]
        set dy [expr {max(0, $b0 - $y1, $y0 - $b1)}]
        if {$segment_layer eq $layer && $dx * $dx + $dy * $dy < $spacing * $spacing} {
          lappend near "$name $owner $layer"
        }
      }
    }
  }
}
set near [lsort -unique $near]
foreach pair $near {
  puts "eco_route: new metal inside a non-default spacing: $pair"
}

puts "eco_route: [dict size $changed] nets routed, $violations routing violations, $checked in the check\
  of the layout, [llength $near] inside a non-default spacing, $antennas antenna violations, $added cells added"
if {$violations || $checked || [llength $near] || $antennas || !$routed} {
  error "eco_route: the route of the changed nets is not clean"
}

write_db $::env(ECO_OUTPUT_ODB)
if {[info exists ::env(ECO_OUTPUT_DEF)] && $::env(ECO_OUTPUT_DEF) ne ""} {
  write_def $::env(ECO_OUTPUT_DEF)
}
