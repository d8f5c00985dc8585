# ---------------------------------------------------------------
# check_spares.tcl: spare gate count, reach and ties of a level
# ---------------------------------------------------------------
# Global placement leaves some registers off the rows, over macros, their
# keep-outs and the narrow rows of the top's channels, which no register
# fits, and detailed placement moves them onto rows. Before that only the
# registers that fit on the row beneath them are judged.
set level $::env(SPARES_LEVEL)
set odb   $::env(SPARES_ODB)
set legal [expr {![string match *_gp* [file tail $odb]]}]
puts "info  $odb"
read_db $odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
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

# ===============================================================
# Targets from the plan
# ===============================================================
# At least 10 groups of eight cells in a bank and 30 at the top
switch $level {
  bank    { set least_cells 80 }
  top     { set least_cells 240 }
  default { error "check_spares: no targets for level $level" }
}

# Every register must have a group within 30 um. The grid leaves no point
# of a level's regions further than that from a grid point, and the limit
# adds 3 um for what moves afterwards. A group stands up to 0.2 um off its
# point on a free row (further only where the point falls on a macro, which
# holds no register), the distance is taken to a group's middle, 1.2 um
# from its ends, and legalisation and repair move 99% of the registers by
# 1.6 um or less at either level.
set reach_limit 33.0

# ===============================================================
# Spare cells and groups
# ===============================================================
set spares {}
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
    lappend spares $inst
    dict lappend groups $group $inst
  }
}
set cells [llength $spares]
check {$cells >= $least_cells} "$level: $cells spare cells in [dict size $groups] groups, at least $least_cells"

set registers {}
set unplaced {}
set untouched {}
foreach inst $spares {
  if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend registers [$inst getName]
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$inst getName]
  }
  if {![$inst isDoNotTouch]} {
    lappend untouched [$inst getName]
  }
}
check {[llength $registers] == 0} "$level: no spare register ([llength $registers] found: [lrange $registers 0 4])"
check {[llength $unplaced] == 0} "$level: every spare placed ([llength $unplaced] not: [lrange $unplaced 0 4])"

# ===============================================================
# Used and free spares
# ===============================================================
# A gate is used once a pin of it joins a net other than its group's
# ties. A used gate must be named in the ECO's list of pin moves, and
# every gate named there must be used. The gates off the list are free.
proc is_spare {inst} {
  return [regexp {^spare_g[0-9]+_} [$inst getName]]
}

proc is_spare_tie_net {net} {
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [is_spare [$driver getInst]]
        && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set listed [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set file [open $::env(SPARES_USED)]
  foreach line [split [read $file] \n] {
    set name [lindex [string trim $line] 0]
    if {[regexp {^spare_g[0-9]+_} $name]} {
      dict set listed $name 1
    }
  }
  close $file
}

set used [dict create]
foreach inst $spares {
  if {[regexp {^TIE} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal] || ![is_spare_tie_net $net]} {
      dict set used [$inst getName] 1
    }
  }
}
dict for {group members} $groups {
  set names [lmap inst $members {$inst getName}]
  set group_used [lmap name $names {expr {[dict exists $used $name] ? $name : [continue]}}]
  puts [format "info  group %s: %d used, %d free%s" $group [llength $group_used] \
    [expr {[llength $names] - [llength $group_used]}] [expr {[llength $group_used] ? " (used: [join $group_used {, }])" : ""}]]
}
set unlisted [lmap name [dict keys $used] {expr {[dict exists $listed $name] ? [continue] : $name}}]
set idle [lmap name [dict keys $listed] {expr {[dict exists $used $name] ? [continue] : $name}}]
check {[llength $unlisted] == 0} "$level: every used spare is on the ECO's list ([dict size $used] used, [llength $unlisted] not listed: [lrange $unlisted 0 4])"
check {[llength $idle] == 0} "$level: every spare on the ECO's list is used ([dict size $listed] listed, [llength $idle] not used: [lrange $idle 0 4])"

# ===============================================================
# Ties and outputs
# ===============================================================
# A free gate's output is open. A tie's output feeds only the inputs of
# spares, and every input of a free spare is on a net that a spare tie
# drives.

set connected {}
set untied {}
foreach inst $spares {
  if {[dict exists $listed [$inst getName]]} {
    continue
  }
  set tie [regexp {^TIE} [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set net  [$iterm getNet]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$net eq "NULL"} {
        continue
      }
      if {![$net isDoNotTouch]} {
        lappend untouched [$net getName]
      }
      set others [expr {[llength [$net getBTerms]] > 0}]
      foreach load [$net getITerms] {
        if {[$load isOutputSignal] && $load ne $iterm} {
          set others 1
        }
        if {$load ne $iterm && (!$tie || ![is_spare [$load getInst]])} {
          set others 1
        }
      }
      if {$others} {
        lappend connected $name
      }
      continue
    }
    set tied 0
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [is_spare [$driver getInst]]
            && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      lappend untied $name
    }
  }
}
check {[llength $connected] == 0} "$level: spare outputs open ([llength $connected] connected: [lrange $connected 0 4])"
check {[llength $untied] == 0} "$level: spare inputs tied ([llength $untied] not: [lrange $untied 0 4])"
check {[llength $untouched] == 0} "$level: spares and their nets under dont_touch ([llength $untouched] not: [lrange $untouched 0 4])"

# ===============================================================
# Reach
# ===============================================================
# Each group is taken at the middle of its cells' bounding box, each
# register at the middle of its own.
set points {}
dict for {group members} $groups {
  set lx Inf
  set ly Inf
  set ux -Inf
  set uy -Inf
  foreach inst $members {
    set box [$inst getBBox]
    set lx [expr {min($lx, [$box xMin])}]
    set ly [expr {min($ly, [$box yMin])}]
    set ux [expr {max($ux, [$box xMax])}]
    set uy [expr {max($uy, [$box yMax])}]
  }
  lappend points [list $group [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}]]
}

set row_spans [dict create]
set row_height Inf
set row_base Inf
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  set row_height [expr {min($row_height, [$box dy])}]
  set row_base [expr {min($row_base, [$box yMin])}]
}

set farthest 0.0
set farthest_register none
set farthest_group none
set register_count 0
set off_rows 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]] || [is_spare $inst]} {
    continue
  }
  incr register_count
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {!$legal} {
    set row_y [expr {$row_base + int(floor(($y - $row_base) / $row_height)) * $row_height}]
    set on_row 0
    if {[dict exists $row_spans $row_y]} {
      foreach span [dict get $row_spans $row_y] {
        if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
          set on_row 1
        }
      }
    }
    if {!$on_row} {
      incr off_rows
      continue
    }
  }
  set nearest Inf
  set nearest_group none
  foreach point $points {
    lassign $point group group_x group_y
    set distance [expr {hypot($x - $group_x, $y - $group_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_group $group
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_register [$inst getName]
    set farthest_group $nearest_group
  }
}
set farthest [expr {$farthest / $dbu}]
check {$register_count > 0} "$level: registers found ($register_count)"
if {!$legal} {
  puts "info  $off_rows registers off the rows before detailed placement, not judged"
}
check {$farthest <= $reach_limit} [format "%s: every register within %.1f um of a spare group (farthest %.1f um, %s to group %s)" \
  $level $reach_limit $farthest $farthest_register $farthest_group]

if {[llength $failures] > 0} {
  puts "check_spares: [llength $failures] of the targets missed"
  exit 1
}
puts "check_spares: all targets met"
