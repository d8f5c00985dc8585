# ---------------------------------------------------------------
# spare_cells.tcl: spare gate groups on a grid after global placement
# ---------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set reach [expr {$::env(SPARE_REACH) * $dbu}]

# ===============================================================
# Group contents
# ===============================================================
# Every gate input goes to the group's tie-low. The tie-high is left with
# its output open, for an ECO that needs a constant one.
set group_cells {
  tielo TIELOx1_ASAP7_75t_L
  nand  NAND2x1_ASAP7_75t_L
  nor   NOR2x1_ASAP7_75t_L
  inv   INVx1_ASAP7_75t_L
  aoi   AOI22x1_ASAP7_75t_L
  oai   OAI22x1_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_L
}

set group_width 0
foreach {kind name} $group_cells {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare_cells: no master $name"
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      error "spare_cells: $name is barred by $pattern"
    }
  }
  incr group_width [$master getWidth]
}

# ===============================================================
# Standard-cell regions
# ===============================================================
# Regions end where the rows end beside the macros, at their keep-outs.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend blocks $inst
  }
}
set row_boxes [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

switch $::env(DESIGN_NAME) {
  pbc_bank {
    # The logic between the west and east macro columns
    set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set west_macros [$core xMin]
    set east_macros [$core xMax]
    foreach inst $blocks {
      set box [$inst getBBox]
      if {[$box xMax] <= $middle_x} {
        set west_macros [expr {max($west_macros, [$box xMax])}]
      } else {
        set east_macros [expr {min($east_macros, [$box xMin])}]
      }
    }
    set west_edge [tcl::mathfunc::min {*}[lmap box $row_boxes {
      if {[lindex $box 0] < $west_macros} continue
      lindex $box 0
    }]]
    set east_edge [tcl::mathfunc::max {*}[lmap box $row_boxes {
      if {[lindex $box 2] > $east_macros} continue
      lindex $box 2
    }]]
    set regions [list [list middle $west_edge [$core yMin] $east_edge [$core yMax]]]
  }
  pbc_top {
    # South and north strips, whose rows pass the whole bank row, and west
    # and east columns
    set banks [lmap inst $blocks {
      if {[[$inst getMaster] getName] ne "pbc_bank"} continue
      $inst getBBox
    }]
    if {[llength $banks] == 0} {
      error "spare_cells: no bank placed"
    }
    set bank_lx [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]]
    set bank_ly [tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]]
    set bank_ux [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]]
    set bank_uy [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]
    set west_edge [tcl::mathfunc::max {*}[lmap box $row_boxes {
      if {[lindex $box 2] > $bank_lx} continue
      lindex $box 2
    }]]
    set east_edge [tcl::mathfunc::min {*}[lmap box $row_boxes {
      if {[lindex $box 0] < $bank_ux} continue
      lindex $box 0
    }]]
    set south_edge [tcl::mathfunc::max {*}[lmap box $row_boxes {
      lassign $box lx ly ux uy
      if {$uy > $bank_ly || $lx > $bank_lx || $ux < $bank_ux} continue
      set uy
    }]]
    set north_edge [tcl::mathfunc::min {*}[lmap box $row_boxes {
      lassign $box lx ly ux uy
      if {$ly < $bank_uy || $lx > $bank_lx || $ux < $bank_ux} continue
      set ly
    }]]
    set regions [list \
      [list south [$core xMin] [$core yMin] [$core xMax] $south_edge] \
      [list west  [$core xMin] $south_edge $west_edge $north_edge] \
      [list east  $east_edge $south_edge [$core xMax] $north_edge] \
      [list north [$core xMin] $north_edge [$core xMax] [$core yMax]]]
  }
  default {
    error "spare_cells: no regions for $::env(DESIGN_NAME)"
  }
}

# ===============================================================
# Grid
# ===============================================================
# Each region is cut into equal tiles, and a group goes to each tile's
# middle. The tiling is the one with the fewest tiles whose half-diagonal
# is within the reach, so that no point of the region is further from a
# group's grid point.
proc region_grid {lx ly ux uy reach} {
  set width  [expr {double($ux - $lx)}]
  set height [expr {double($uy - $ly)}]
  set best {}
  for {set columns 1} {$columns <= int($width / $reach) + 2} {incr columns} {
    set half_width [expr {$width / $columns / 2.0}]
    if {$half_width >= $reach} {
      continue
    }
    set rows [expr {int(ceil($height / (2.0 * sqrt($reach * $reach - $half_width * $half_width))))}]
    set half_height [expr {$height / $rows / 2.0}]
    set spread [expr {hypot($half_width, $half_height)}]
    set count [expr {$columns * $rows}]
    if {$best eq "" || $count < [lindex $best 0] || ($count == [lindex $best 0] && $spread < [lindex $best 3])} {
      set best [list $count $columns $rows $spread]
    }
  }
  lassign $best count columns rows spread
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {round($lx + ($column + 0.5) * $width / $columns)}] \
                           [expr {round($ly + ($row + 0.5) * $height / $rows)}]]
    }
  }
  return [list $points $spread]
}

# ===============================================================
# Free sites
# ===============================================================
# Macros, taps, regions and blockages are kept clear, row by row. The other
# cells are still where global placement left them, and detailed placement
# moves them off the groups.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_list {}
set row_ys [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box yMin] [$box xMin] [$box xMax] [lindex [$row getOrigin] 0] \
                         [[$row getSite] getWidth] [$row getOrient]]
  dict set row_ys [$box yMin] {}
}

set obstacles [dict create]
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# Boxes by the rows they cover
set ys [lsort -integer [dict keys $row_ys]]
foreach box $fixed_boxes {
  lassign $box lx ly ux uy
  set first [expr {max(0, int(($ly - [lindex $ys 0]) / $row_height) - 1)}]
  for {set k $first} {$k < [llength $ys] && [lindex $ys $k] < $uy} {incr k} {
    set y [lindex $ys $k]
    if {$y + $row_height > $ly} {
      dict lappend obstacles $y [list $lx $ux]
    }
  }
}

# The free run of sites nearest to a point, for the whole group in one row
proc nearest_slot {x y width} {
  upvar 1 row_list row_list obstacles obstacles row_height row_height
  set best {}
  foreach row [lsort -real -index 0 [lmap row $row_list {
    list [expr {abs([lindex $row 0] + $row_height / 2.0 - $y)}] $row
  }]] {
    lassign $row y_distance row
    if {$best ne "" && $y_distance >= [lindex $best 0]} {
      break
    }
    lassign $row row_y row_lx row_ux origin_x site_width orient
    set taken [expr {[dict exists $obstacles $row_y] ? [dict get $obstacles $row_y] : {}}]
    set start $row_lx
    foreach interval [concat [lsort -integer -index 0 $taken] [list [list $row_ux $row_ux]]] {
      lassign $interval taken_lx taken_ux
      set free_ux [expr {min($taken_lx, $row_ux)}]
      if {$free_ux - $start >= $width} {
        # Nearest site inside the free run
        set want [expr {$x - $width / 2.0}]
        set want [expr {max($start, min($free_ux - $width, $want))}]
        set site [expr {$origin_x + round(($want - $origin_x) / double($site_width)) * $site_width}]
        if {$site < $start} {
          incr site $site_width
        }
        if {$site + $width > $free_ux} {
          incr site -$site_width
        }
        if {$site >= $start && $site + $width <= $free_ux} {
          set distance [expr {hypot($site + $width / 2.0 - $x, $y_distance)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $site $row_y $orient]
          }
        }
      }
      set start [expr {max($start, $taken_ux)}]
    }
  }
  return $best
}

# ===============================================================
# Groups
# ===============================================================
# Each group stands in one row, its cells abutted. Its cells and nets are
# under dont_touch so that no repair, resizing or tree step uses or sizes
# them, and they are fixed so that detailed placement leaves the grid as it
# is.
set group 0
set cell_count 0
foreach region $regions {
  lassign $region region_name lx ly ux uy
  lassign [region_grid $lx $ly $ux $uy $reach] points spread
  puts [format "spare_cells: %s region %.1f x %.1f um, %d groups, %.1f um from a grid point at most" \
    $region_name [expr {($ux - $lx) / double($dbu)}] [expr {($uy - $ly) / double($dbu)}] \
    [llength $points] [expr {$spread / $dbu}]]

  foreach point $points {
    lassign $point x y
    set slot [nearest_slot $x $y $group_width]
    if {$slot eq ""} {
      error "spare_cells: no free row for group $group in the $region_name region"
    }
    lassign $slot offset site_x row_y orient
    set prefix [format spare_g%02d $group]

    set low [odb::dbNet_create $block ${prefix}_low]
    set insts {}
    set kind_counts [dict create]
    set cell_x $site_x
    foreach {kind name} $group_cells {
      set master [[ord::get_db] findMaster $name]
      set index [expr {[dict exists $kind_counts $kind] ? [dict get $kind_counts $kind] : 0}]
      dict set kind_counts $kind [expr {$index + 1}]
      set inst [odb::dbInst_create $block $master ${prefix}_$kind$index]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      lappend insts $inst
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$iterm isInputSignal] || ($kind eq "tielo" && [$iterm isOutputSignal])} {
          $iterm connect $low
        }
      }
      incr cell_x [$master getWidth]
      incr cell_count
    }
    # Only once connected, since a dont_touch pin takes no net
    foreach inst $insts {
      $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
    dict lappend obstacles $row_y [list $site_x $cell_x]
    puts [format "spare_cells: %s at %.3f %.3f um, %.2f um from its grid point" $prefix \
      [expr {($site_x + $cell_x) / 2.0 / $dbu}] [expr {($row_y + $row_height / 2.0) / $dbu}] [expr {$offset / $dbu}]]
    incr group
  }
}

global_connect
puts "spare_cells: $cell_count cells in $group groups"
