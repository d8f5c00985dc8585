# ---------------------------------------------------------------
# eco_id.tcl: metal-only ID register ECO on the top's spare gates
# ---------------------------------------------------------------
# No cell is added, moved or resized. Pins move between nets as the list
# says, a net that loses a pin loses only the wiring that served that pin,
# a net that gains a pin keeps its wiring and gets a branch, and a new net
# is routed whole. Every other net is held as special wiring while the
# router runs, and gets its own wire back afterwards.
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_ODB)
source $::env(FASTROUTE_TCL)

set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set reports $::env(ECO_REPORTS)
set top_layer $::env(ECO_TOP_LAYER)
set held_layers $::env(ECO_HELD_LAYERS)

# ===============================================================
# Pin moves
# ===============================================================
set moves {}
set file [open $::env(ECO_LIST)]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 4} {
    error "eco_id: unreadable line '$line'"
  }
  lassign $line inst_name pin_name from to
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_id: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco_id: no pin $inst_name/$pin_name"
  }
  set net  [$iterm getNet]
  set have [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$have ne $from} {
    error "eco_id: $inst_name/$pin_name is on $have, not on $from"
  }
  lappend moves [list $iterm $from $to]
}
close $file

set old_nets  [dict create]
set new_nets  [dict create]
set gained    [dict create]
set lost      [dict create]
foreach move $moves {
  lassign $move iterm from to
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {$from ne "-"} {
    dict lappend lost $from $pin
    dict set old_nets $from 1
  }
  if {[$block findNet $to] eq "NULL"} {
    dict set new_nets $to 1
  } else {
    dict lappend gained $to $pin
    dict set old_nets $to 1
  }
}
foreach name [dict keys $old_nets] {
  set net [$block findNet $name]
  if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} {
    error "eco_id: $name is special or under a non-default rule"
  }
}

# ===============================================================
# Wire elements
# ===============================================================
# A routed wire here is a list of single-shape paths: a segment, a via
# or a patch, as the router writes them. Anything else stops the stage.
proc wire_elements {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set elements {}
  set current {}
  set layer ""
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 {
        set layer [$decoder getLayer]
        set current {}
      }
      4 {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $current]} {
          lappend elements [list segment $layer $current $point]
        }
        set current $point
      }
      7 {
        set via [$decoder getTechVia]
        lappend elements [list via $via [lrange $current 0 1] $layer]
        if {[$via getBottomLayer] eq $layer} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
      }
      8 {
        lappend elements [list patch $layer [lrange $current 0 1] [$decoder getRect]]
      }
      12 {
        break
      }
      default {
        error "eco_id: wire opcode $op is not handled"
      }
    }
  }
  return $elements
}

# Shapes of an element, as {layer xMin yMin xMax yMax}
proc element_boxes {element} {
  set kind [lindex $element 0]
  if {$kind eq "segment"} {
    lassign $element - layer first second
    set half [expr {[$layer getWidth] / 2}]
    lassign $first x1 y1
    lassign $second x2 y2
    return [list [list [$layer getName] [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
      [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]]
  }
  if {$kind eq "patch"} {
    lassign $element - layer point rect
    lassign $point x y
    lassign $rect dx1 dy1 dx2 dy2
    return [list [list [$layer getName] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]]
  }
  lassign $element - via point
  lassign $point x y
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}

proc boxes_touch {first second} {
  lassign $first layer1 ax1 ay1 ax2 ay2
  lassign $second layer2 bx1 by1 bx2 by2
  return [expr {$layer1 eq $layer2 && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# Pin shapes of an instance pin, placed
proc pin_boxes {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getOrigin] ox oy
  set orient [$inst getOrient]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set xs {}
      set ys {}
      foreach {x y} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
        switch $orient {
          R0     { set point [list $x $y] }
          R90    { set point [list [expr {-$y}] $x] }
          R180   { set point [list [expr {-$x}] [expr {-$y}]] }
          R270   { set point [list $y [expr {-$x}]] }
          MY     { set point [list [expr {-$x}] $y] }
          MX     { set point [list $x [expr {-$y}]] }
          MXR90  { set point [list $y $x] }
          MYR90  { set point [list [expr {-$y}] [expr {-$x}]] }
        }
        lappend xs [expr {[lindex $point 0] + $ox}]
        lappend ys [expr {[lindex $point 1] + $oy}]
      }
      lappend boxes [list [$layer getName] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
  }
  return $boxes
}

proc encode_elements {net elements} {
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach element $elements {
    switch [lindex $element 0] {
      segment {
        lassign $element - layer first second
        $encoder newPath $layer ROUTED
        foreach point [list $first $second] {
          $encoder addPoint {*}$point
        }
      }
      via {
        lassign $element - via point layer
        $encoder newPath $layer ROUTED
        $encoder addPoint {*}$point
        $encoder addTechVia $via
      }
      patch {
        lassign $element - layer point rect
        $encoder newPath $layer ROUTED
        $encoder addPoint {*}$point
        $encoder addRect {*}$rect
      }
    }
  }
  $encoder end
  return $wire
}

proc element_text {element} {
  switch [lindex $element 0] {
    segment {
      lassign $element - layer first second
      return "[$layer getName] ($first) ($second)"
    }
    via {
      lassign $element - via point
      return "[$via getName] ($point)"
    }
    patch {
      lassign $element - layer point rect
      return "[$layer getName] ($point) patch ($rect)"
    }
  }
}

proc element_layers {element} {
  return [lsort -unique [lmap box [element_boxes $element] {lindex $box 0}]]
}

# ===============================================================
# Layers of the changed nets in release 2.0
# ===============================================================
set listing [open ${reports}_layers.txt w]
foreach name [lsort [dict keys $old_nets]] {
  set net [$block findNet $name]
  set counts [dict create]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach element [wire_elements $wire] {
      foreach layer [element_layers $element] {
        dict incr counts $layer
      }
    }
  }
  puts $listing [format "%-18s %s" $name [lsort -dictionary [dict keys $counts]]]
}
close $listing

# ===============================================================
# Stubs of the pins that leave a net
# ===============================================================
# The wire becomes a graph: nodes are points on a layer, edges are the
# pieces of segments between nodes and the vias. Edges that end at a node
# of no other edge and of no remaining pin are taken off, leaf by leaf.
proc node_key {layer point} {
  return "[$layer getName] [lindex $point 0] [lindex $point 1]"
}

proc on_segment {point first second} {
  lassign $point x y
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)
    && ($x1 == $x2 || $y1 == $y2)}]
}

proc prune_wire {elements anchors} {
  # nodes of every element, by layer
  set nodes [dict create]
  foreach element $elements {
    switch [lindex $element 0] {
      segment {
        lassign $element - layer first second
        dict set nodes [node_key $layer $first] [list $layer $first]
        dict set nodes [node_key $layer $second] [list $layer $second]
      }
      via {
        lassign $element - via point
        dict set nodes [node_key [$via getBottomLayer] $point] [list [$via getBottomLayer] $point]
        dict set nodes [node_key [$via getTopLayer] $point] [list [$via getTopLayer] $point]
      }
      patch {
        lassign $element - layer point
        dict set nodes [node_key $layer $point] [list $layer $point]
      }
    }
  }

  # edges, with segments cut at the nodes on them
  set edges {}
  set pendants {}
  foreach element $elements {
    switch [lindex $element 0] {
      segment {
        lassign $element - layer first second
        set inner {}
        dict for {key node} $nodes {
          lassign $node node_layer point
          if {$node_layer eq $layer && [on_segment $point $first $second]} {
            lappend inner $point
          }
        }
        set vertical [expr {[lindex $first 0] == [lindex $second 0]}]
        set inner [lsort -integer -index [expr {$vertical ? 1 : 0}] -unique $inner]
        if {[llength $inner] < 2} {
          lappend pendants [list [node_key $layer $first] $element]
          continue
        }
        for {set i 1} {$i < [llength $inner]} {incr i} {
          set a [lindex $inner [expr {$i - 1}]]
          set b [lindex $inner $i]
          lappend edges [list [node_key $layer $a] [node_key $layer $b] [list segment $layer $a $b]]
        }
      }
      via {
        lassign $element - via point
        lappend edges [list [node_key [$via getBottomLayer] $point] [node_key [$via getTopLayer] $point] $element]
      }
      patch {
        lassign $element - layer point
        lappend pendants [list [node_key $layer $point] $element]
      }
    }
  }

  # nodes on a remaining pin
  set anchored [dict create]
  dict for {key node} $nodes {
    lassign $node layer point
    lassign $point x y
    foreach anchor $anchors {
      foreach box $anchor {
        lassign $box box_layer x1 y1 x2 y2
        if {$box_layer eq [$layer getName] && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          dict set anchored $key 1
        }
      }
    }
  }

  set alive [dict create]
  for {set i 0} {$i < [llength $edges]} {incr i} {
    dict set alive $i 1
  }
  set changed 1
  while {$changed} {
    set changed 0
    set degree [dict create]
    dict for {key -} $anchored {
      dict incr degree $key
    }
    dict for {i -} $alive {
      lassign [lindex $edges $i] a b
      dict incr degree $a
      dict incr degree $b
    }
    dict for {i -} $alive {
      lassign [lindex $edges $i] a b
      if {[dict get $degree $a] <= 1 || [dict get $degree $b] <= 1} {
        dict unset alive $i
        set changed 1
      }
    }
  }

  set kept {}
  set dropped {}
  set live_nodes [dict create]
  for {set i 0} {$i < [llength $edges]} {incr i} {
    lassign [lindex $edges $i] a b element
    if {[dict exists $alive $i]} {
      lappend kept $element
      dict set live_nodes $a 1
      dict set live_nodes $b 1
    } else {
      lappend dropped $element
    }
  }
  foreach pendant $pendants {
    lassign $pendant key element
    if {[dict exists $live_nodes $key]} {
      lappend kept $element
    } else {
      lappend dropped $element
    }
  }
  return [list $kept $dropped]
}

set removed_elements [dict create]
set moved_pins [lmap move $moves {lindex $move 0}]
dict for {name pins} $lost {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {[llength [$net getBTerms]]} {
    error "eco_id: $name has a port, whose pin shapes this stage does not read"
  }
  set anchors {}
  foreach iterm [$net getITerms] {
    if {$iterm ni $moved_pins} {
      lappend anchors [pin_boxes $iterm]
    }
  }
  set elements [wire_elements $wire]
  lassign [prune_wire $elements $anchors] kept dropped
  dict set removed_elements $name $dropped
  odb::dbWire_destroy $wire
  if {[llength $kept]} {
    encode_elements $net $kept
  }
  puts "eco_id: $name loses [llength $pins] pins, [llength $dropped] wire pieces of [llength $elements] elements"
  foreach element $dropped {
    puts "eco_id:   removed [element_text $element]"
  }
}

# ===============================================================
# Connections
# ===============================================================
# A pin under dont_touch takes no net, so the spares are freed for the
# move and held again after it.
set touched_insts [lsort -unique [lmap move $moves {[lindex $move 0] getInst}]]
set untouched {}
foreach inst $touched_insts {
  lappend untouched $inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
}
foreach name [dict keys $old_nets] {
  set net [$block findNet $name]
  lappend untouched $net [$net isDoNotTouch]
  $net setDoNotTouch 0
}
foreach name [dict keys $new_nets] {
  odb::dbNet_create $block $name
}
foreach move $moves {
  lassign $move iterm from to
  if {$from ne "-"} {
    $iterm disconnect
  }
  $iterm connect [$block findNet $to]
}
foreach {object flag} $untouched {
  $object setDoNotTouch $flag
}
foreach name [dict keys $new_nets] {
  [$block findNet $name] setDoNotTouch 1
}

# ===============================================================
# Nets to route
# ===============================================================
# A net that gains pins is routed from its remaining pin nearest to them,
# with only that pin and the new ones on it; its wiring stays on it as
# special wiring, so the branch may join it.
set route_nets [dict keys $new_nets]
set gain_state [dict create]
dict for {name pins} $gained {
  set net [$block findNet $name]
  set new_iterms [lmap pin $pins {
    lassign [split $pin /] inst_name pin_name
    [$block findInst $inst_name] findITerm $pin_name
  }]
  set cx 0.0
  set cy 0.0
  foreach iterm $new_iterms {
    set box [$iterm getBBox]
    set cx [expr {$cx + ([$box xMin] + [$box xMax]) / 2.0 / [llength $new_iterms]}]
    set cy [expr {$cy + ([$box yMin] + [$box yMax]) / 2.0 / [llength $new_iterms]}]
  }
  set anchor ""
  set best Inf
  set others {}
  foreach iterm [$net getITerms] {
    if {$iterm in $new_iterms} {
      continue
    }
    lappend others $iterm
    set box [$iterm getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $cx) + abs(([$box yMin] + [$box yMax]) / 2.0 - $cy)}]
    if {$distance < $best} {
      set best $distance
      set anchor $iterm
    }
  }
  if {$anchor eq "" || [llength [$net getBTerms]]} {
    error "eco_id: $name has no pin to join its branch to, or has a port"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "eco_id: $name gains pins but has no wiring"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach element [wire_elements $wire] {
    if {[lindex $element 0] eq "via"} {
      lassign $element - via point
      odb::dbSBox_create $swire $via {*}$point NONE
    } else {
      foreach box [element_boxes $element] {
        lassign $box layer x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      }
    }
  }
  set old_elements [wire_elements $wire]
  $wire detach
  set parked {}
  foreach iterm $others {
    if {$iterm ne $anchor} {
      lappend parked $iterm
      $iterm disconnect
    }
  }
  dict set gain_state $name [list $wire $parked $old_elements]
  lappend route_nets $name
  puts [format "eco_id: %s gains %s, branch from %s/%s" $name $pins \
    [[$anchor getInst] getName] [[$anchor getMTerm] getName]]
}

# ===============================================================
# Held nets
# ===============================================================
# Each held net keeps its wire, detached, and takes a copy of its shapes
# as special wiring. Special wiring carries no non-default rule, so each
# rule segment gets a second, wider copy for the first route.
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
  if {[$net isSpecial] || [$net getName] in $route_nets} {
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
if {[llength $unrouted]} {
  error "eco_id: [llength $unrouted] unrouted nets are not changed nets: [lrange $unrouted 0 19]"
}
puts "eco_id: [llength $route_nets] nets to route, [dict size $held] held, [llength $rule_segments] rule segments"

# ===============================================================
# Routing
# ===============================================================
# The router's layers end at ECO_TOP_LAYER, so that the held layers above
# it take no new metal.
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
global_route -congestion_report_file ${reports}_congestion.rpt
detailed_route -output_drc ${reports}_drc_wide.rpt -droute_end_iter 64 -verbose 1 -top_routing_layer $top_layer
foreach wide $keep_out {
  odb::dbSWire_destroy $wide
}
detailed_route -output_drc ${reports}_drc.rpt -droute_end_iter 64 -verbose 1 -top_routing_layer $top_layer
# While a net routes its branch, its other pins are parked off it and its
# wiring is held as pieces of special wiring, so the router reads shorts
# between that wiring and those pins, and pieces under the minimum area.
# A violation that names only such a net and its own parked pins is not
# counted; the check of the whole layout below reads them joined again.
set parked_of [dict create]
dict for {name state} $gain_state {
  foreach iterm [lindex $state 1] {
    dict set parked_of "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $name
  }
}
set file [open ${reports}_drc.rpt]
set text [read $file]
close $file
set violations 0
set parked_violations 0
foreach item [lrange [split [regsub -all -line {^\s*violation type} $text "\x01"] "\x01"] 1 end] {
  set owners {}
  set foreign 0
  if {![regexp -line {srcs:(.*)$} $item -> sources]} {
    set foreign 1
    set sources {}
  }
  foreach source [split [string trim $sources] " "] {
    if {[string match net:* $source] && [dict exists $gain_state [string range $source 4 end]]} {
      lappend owners [string range $source 4 end]
    } elseif {[string match iterm:* $source] && [dict exists $parked_of [string range $source 6 end]]} {
      lappend owners [dict get $parked_of [string range $source 6 end]]
    } else {
      set foreign 1
    }
  }
  if {!$foreign && [llength [lsort -unique $owners]] == 1} {
    incr parked_violations
  } else {
    incr violations
  }
}
puts "eco_id: the router's last pass left $violations violations, and $parked_violations of branch nets with their parked pins"

# ===============================================================
# Wiring back
# ===============================================================
set added_elements [dict create]
foreach name $route_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  dict set added_elements $name [expr {$wire eq "NULL" ? {} : [wire_elements $wire]}]
}
dict for {name wire} $held {
  set net [$block findNet $name]
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}
# A net with a branch gets one wire of its old elements and the branch's.
dict for {name state} $gain_state {
  lassign $state wire parked old_elements
  set net [$block findNet $name]
  set branch [$net getWire]
  $net destroySWires
  if {$branch ne "NULL"} {
    odb::dbWire_destroy $branch
  }
  odb::dbWire_destroy $wire
  foreach iterm $parked {
    $iterm connect $net
  }
  encode_elements $net [concat $old_elements [dict get $added_elements $name]]
}

# ===============================================================
# Held layers
# ===============================================================
set held_shapes {}
foreach {what table} [list removed $removed_elements added $added_elements] {
  dict for {name elements} $table {
    foreach element $elements {
      set layers [element_layers $element]
      foreach layer $layers {
        if {$layer in $held_layers} {
          lappend held_shapes "$what $name [element_text $element]"
          break
        }
      }
    }
  }
}
# Layers of the shapes removed and added, each a mask that changes
set mask_layers [dict create]
foreach {what table} [list removed $removed_elements added $added_elements] {
  dict for {name elements} $table {
    foreach element $elements {
      foreach layer [element_layers $element] {
        dict set mask_layers $what $layer 1
      }
    }
  }
}
set file [open ${reports}_masks.txt w]
set changed_masks {}
foreach what {removed added} {
  set layers [expr {[dict exists $mask_layers $what] ? [lsort -dictionary [dict keys [dict get $mask_layers $what]]] : {}}]
  puts $file "$what: $layers"
  set changed_masks [lsort -unique -dictionary [concat $changed_masks $layers]]
}
puts $file "masks changed: $changed_masks"
close $file
puts "eco_id: masks changed: $changed_masks"

set file [open ${reports}_held_layers.txt w]
puts $file "# shapes on [join $held_layers {, }] that the stage removes or adds: [llength $held_shapes]"
foreach line $held_shapes {
  puts $file $line
}
close $file

set file [open $::env(ECO_NETS) w]
foreach name [lsort [concat [dict keys $old_nets] [dict keys $new_nets]]] {
  puts $file $name
}
close $file

# Nets that only gain pins, and nets that only lose them
foreach {suffix kind other} {gains gained lost losses lost gained} {
  set file [open ${reports}_$suffix.txt w]
  foreach name [lsort [dict keys [set $kind]]] {
    if {![dict exists [set $other] $name]} {
      puts $file $name
    }
  }
  close $file
}

# ===============================================================
# Checks
# ===============================================================
set routed [design_is_routed -verbose]
drt::check_drc -output_file ${reports}_drc_check.rpt
set file [open ${reports}_drc_check.rpt]
set checked [regexp -all -line {^\s*violation type} [read $file]]
close $file
set antennas [check_antennas -report_file ${reports}_antennas.log]

set rerouted [expr {[llength $route_nets] + [llength [lmap name [dict keys $lost] {
  if {$name in $route_nets || ![llength [dict get $removed_elements $name]]} continue
  set name
}]]}]
puts "eco_id: [llength $moves] pin moves, [dict size $new_nets] new nets, [dict size $gained] nets gain pins,\
  [dict size $lost] nets lose pins, $rerouted nets with new wiring"
puts "eco_id: $violations routing violations, $checked in the check of the layout,\
  [llength $held_shapes] shapes on held layers, $antennas antenna violations"
if {$violations || $checked || $antennas || !$routed} {
  error "eco_id: the route of the changed nets is not clean"
}
if {[llength $held_shapes] && $::env(ECO_HELD_STRICT)} {
  error "eco_id: the change removes or adds shapes on held layers"
}

write_db $::env(ECO_OUTPUT_ODB)
