# ---------------------------------------------------------------
# eco_hold.tcl: hold repair of the routed top in every mode
# ---------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X

set block        [ord::get_db_block]
set modes        $::env(ECO_MODES)
set grade_mode   $::env(ECO_GRADE_MODE)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set setup_guard  $::env(ECO_SETUP_GUARD)
set delay_cells  $::env(ECO_DELAY_CELLS)

# ===============================================================
# Reports
# ===============================================================
# Worst hold and setup slack and the hold misses of each scene
proc report_scenes {stage} {
  foreach mode [concat $::modes [list $::grade_mode]] {
    foreach scene [get_scenes -modes $mode] {
      set hold   [lindex [find_timing_paths -path_delay min -scenes $scene -sort_by_slack -group_path_count 1] 0]
      set setup  [lindex [find_timing_paths -path_delay max -scenes $scene -sort_by_slack -group_path_count 1] 0]
      set misses [find_timing_paths -path_delay min -scenes $scene -slack_max 0 -group_path_count 100000 \
                    -endpoint_path_count 1]
      puts [format "eco: %-8s %-9s %-16s hold %8.2f ps  setup %8.2f ps  hold misses %3d" $stage $mode \
        [get_property $scene name] [get_property $hold slack] [get_property $setup slack] [llength $misses]]
    }
  }
  foreach scene [list $::floor_scene $::grade_scene] {
    set path [lindex [find_timing_paths -from [get_ports {rd_req_addr[22]}] -path_delay max -scenes $scene \
                        -sort_by_slack -group_path_count 1] 0]
    puts [format "eco: %-8s rd_req_addr\[22\] setup at SS in %-16s %8.2f ps to %s" $stage [get_property $scene name] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

# Worst slack of the paths that end at a pin, or else pass it, in some scenes
proc slack_at {pin delay scenes} {
  set path [lindex [find_timing_paths -to $pin -path_delay $delay -scenes $scenes -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    set path [lindex [find_timing_paths -through $pin -path_delay $delay -scenes $scenes -sort_by_slack \
                        -group_path_count 1] 0]
  }
  expr {$path eq "" ? 1.0e6 : [get_property $path slack]}
}

# ===============================================================
# Room for new cells
# ===============================================================
# The repair and the legalizer put a new buffer on the nearest free sites,
# which may lie off the route of the net that it taps, so that net grows
# for the driver's other loads too (the branch of u_write_bus.wr_data[56]
# to bank 3 lost 3.4 ps of its 2.8 ps of setup slack at the slow corner).
# Each new cell therefore takes the run of free sites, left by the fillers,
# that widens the tapped net's pin box least, and of those the one nearest
# the pins it drives.

# Centre and bounding box of the pins of a net, less those of one cell
proc net_pins_box {net skip} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $skip} {
      set box [$iterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  list $x $y [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# Distance from a value to a range
proc outside {value low high} {
  expr {$value < $low ? $low - $value : ($value > $high ? $value - $high : 0)}
}

# Puts a new cell on the best free run and takes its sites from the run.
# The repair puts a buffer into the group of the register that it feeds;
# it leaves the group again, as the flow's repair buffers join no region.
proc place_in_room {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group removeInst $inst
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set tapped [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set driven [$iterm getNet]
    }
  }
  lassign [net_pins_box $tapped $inst] - - tap_x0 tap_y0 tap_x1 tap_y1
  lassign [net_pins_box $driven $inst] load_x load_y
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best      {}
  set best_cost {}
  set index 0
  foreach run $::room {
    lassign $run y x0 x1 orient
    set dy [outside [expr {$y + $height / 2}] $tap_y0 $tap_y1]
    if {$x1 - $x0 >= $width && ($best_cost eq "" || $dy <= [lindex $best_cost 0])} {
      set target [expr {min(max($load_x, $tap_x0), $tap_x1) - $width / 2}]
      set x [expr {$x0 + $::site * round(double(min(max($target, $x0), $x1 - $width) - $x0) / $::site)}]
      if {$x + $width > $x1} {
        incr x -$::site
      }
      set centre_x [expr {$x + $width / 2}]
      set centre_y [expr {$y + $height / 2}]
      set cost [list [expr {[outside $centre_x $tap_x0 $tap_x1] + $dy}] \
                     [expr {abs($centre_x - $load_x) + abs($centre_y - $load_y)}]]
      if {$best_cost eq "" || [lindex $cost 0] < [lindex $best_cost 0] ||
          ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
        set best      [list $index $x $y $orient]
        set best_cost $cost
      }
    }
    incr index
  }
  if {![llength $best]} {
    error "eco: no free run of sites holds [$inst getName]"
  }
  lassign $best index x y orient
  lassign [lindex $::room $index] - x0 x1
  set ::room [lreplace $::room $index $index [list $y $x0 $x $orient] [list $y [expr {$x + $width}] $x1 $orient]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Free runs of sites, {y x0 x1 orient} in database units, from the fillers.
# Fillers inside a region are left out, since a new cell belongs to none.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set pieces {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    set box [$inst getBBox]
    set fenced 0
    foreach fence $fences {
      lassign $fence fx0 fy0 fx1 fy1
      if {[$box xMin] < $fx1 && [$box xMax] > $fx0 && [$box yMin] < $fy1 && [$box yMax] > $fy0} {
        set fenced 1
        break
      }
    }
    if {!$fenced} {
      lappend pieces [list [$box yMin] [$box xMin] [$box xMax] [$inst getOrient]]
    }
  }
}
set room {}
foreach piece [lsort -integer -index 0 [lsort -integer -index 1 $pieces]] {
  lassign $piece y x0 x1 orient
  lassign [lindex $room end] last_y last_x0 last_x1
  if {[llength $room] && $y == $last_y && $x0 == $last_x1} {
    lset room end 2 $x1
  } else {
    lappend room $piece
  }
}
unset pieces

# ===============================================================
# Parasitics
# ===============================================================
# Sign-off's SPEF where one is given, else an extraction of the routed
# layout, which serves both corners under the kit's one set of RC rules.
# The parasitics come first, since the constraints set the port budgets
# against the registers' mean clock arrival at the time they are read.
if {$::env(ECO_SPEF) ne ""} {
  set spef $::env(ECO_SPEF)
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  set spef $::env(RESULTS_DIR)/6_0_eco_routed.spef
  write_spef $spef
}
read_spef -name routed $spef

# ===============================================================
# Modes
# ===============================================================
# Each repair mode gets the sign-off constraints and a scene at both
# corners, side by side, so every fix below sees all of them and no later
# mode undoes an earlier one. The constraints count port budgets from the
# built tree, against the register nearest the mean arrival over every
# scene that the clock reaches when they are read. Each mode's constraints
# are therefore read with its fast scene alone, and the slow scene follows:
# the fast corner's hold of port paths then reads as in sign-off, where
# with both scenes it read up to 7.4 ps better (ing_tdata[12]). At the slow
# corner such paths read up to 3.5 ps worse in setup and 5.7 ps better in
# hold than in sign-off, which the guard and the hold margin cover. The
# corners' own scenes keep a mode without constraints, so they time nothing.
# The 1.25 GHz grade's functional mode is timed at the slow corner only,
# to list the fixes that cost its setup; it bounds no fix.
set ::clock_tree_built 1
set_mode layout
foreach mode [concat $modes [list $grade_mode]] {
  set_mode $mode
  set corners [expr {$mode eq $grade_mode ? "slow" : "fast slow"}]
  define_scene ${mode}_[lindex $corners 0] -mode $mode -liberty $::env([string toupper [lindex $corners 0]]_LIB_FILES) \
    -spef routed
  read_sdc $::env(ECO_SDC_DIR)/$::env(DESIGN_NAME)_$mode.sdc
  set_propagated_clock [all_clocks]
  foreach corner [lrange $corners 1 end] {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES) -spef routed
  }
}

set fast_scenes  [lmap mode $modes { get_scenes ${mode}_fast }]
set slow_scenes  [lmap mode $modes { get_scenes ${mode}_slow }]
set hold_scenes  [concat $fast_scenes $slow_scenes]
set setup_scenes $slow_scenes
set floor_scene  [get_scenes [lsearch -inline $modes func*]_slow]
set grade_scene  [get_scenes ${grade_mode}_slow]
report_scenes routed

# ===============================================================
# Cells before the edits
# ===============================================================
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

global_route -start_incremental

# ===============================================================
# Port buffers
# ===============================================================
# Sign-off wants a buffer between every input port and its logic, and the
# repairs of the flow take one out of a port path now and then. Each input
# whose net reaches anything but a buffer gets one again.
set port_buffer [[ord::get_db] findMaster BUFx3_ASAP7_75t_L]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set logic [lmap iterm [$net getITerms] {
    expr {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
  }]
  if {[llength $logic] > 0} {
    insert_buffer -buffer_cell [$port_buffer getName] -net [$net getName] -buffer_name eco_input
    incr port_buffers
  }
}
puts "eco: $port_buffers input ports buffered again"

# ===============================================================
# Hold repair
# ===============================================================
# Every end under the hold margin at either corner, in any repair mode,
# gets delay cells. A cell at the end's own pin delays no other end, so
# the ends of one round are judged on the same timing and mended together.
# Each takes the delay cell that costs least setup at the slow corner and
# still brings its hold to the margin at both corners, or, where none
# does, the one that gains most hold, and the next round adds another. No
# cell may take the setup of a repair mode at the slow corner under the
# guard, which the functional mode counts at the 1.2 GHz grade's period.
# The 1.25 GHz grade bounds no fix: the fixes that cost it its guard are
# listed after routing.
# The path from an input port takes its cells at the port register's own
# D pin, where the port's budget is known. A cell on the port's net or on
# its input buffer's would delay every register that it feeds, and the
# wire from the pin to the input buffer can be long (a delay cell there
# drove 12 fF at 286 ps of slew on rd_rel_id[4]).
# Where a cell at the end's own pin would take the 1.25 GHz grade's setup
# under the guard, the pins of its worst hold path, its own pin among them,
# are tried one by one with each delay cell, and the pair that leaves most
# setup slack at the slow corner in both grades is kept. A port register's D pin is often fed
# by a multiplexer whose select comes from tail_ready or rd_req_valid, so
# a cell on the port's own input of that multiplexer leaves those paths
# as they were. Only where no such pin keeps the 1.2 GHz grade's guard
# does the end's own pin take the cell, and the miss counts against the
# 1.25 GHz grade.

# Worst slack of each end under a limit, in some scenes
proc end_slacks {delay scenes limit} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay $delay -scenes $scenes -slack_max $limit -sort_by_slack \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    if {![dict exists $slacks $name]} {
      dict set slacks $name [get_property $path slack]
    }
  }
  return $slacks
}

proc add_cell {place cell} {
  set inst [insert_buffer -buffer_cell $cell -load_pins [list [get_pins $place]] -buffer_name eco_hold \
              -net_name eco_hold_net]
  set name [get_full_name $inst]
  place_in_room [$::block findInst $name]
  lappend ::hold_cells $name
  return $name
}

# Hold gained at both corners and setup lost, with a trial cell at one pin
proc try_cell {end place cell} {
  set fast  [slack_at [get_pins $end] min $::fast_scenes]
  set slow  [slack_at [get_pins $end] min $::slow_scenes]
  set floor [slack_at [get_pins $place] max $::setup_scenes]
  set grade [slack_at [get_pins $place] max [list $::grade_scene]]
  set trial [get_full_name [insert_buffer -buffer_cell $cell -load_pins [list [get_pins $place]] \
                               -buffer_name eco_hold_trial -net_name eco_hold_trial_net]]
  set gains [list [expr {[slack_at [get_pins $end] min $::fast_scenes] - $fast}] \
                  [expr {[slack_at [get_pins $end] min $::slow_scenes] - $slow}] \
                  [expr {$floor - [slack_at [get_pins $place] max $::setup_scenes]}] \
                  [expr {$grade - [slack_at [get_pins $place] max [list $::grade_scene]]}]]

  # remove_buffers with no instance strips every buffer, the clock tree too.
  set cells [get_cells -quiet $trial]
  if {[llength $cells] != 1} {
    error "eco: trial cell $trial not found"
  }
  remove_buffers $cells
  return $gains
}

# Input pins of a path after its start cell, nearest the end first
# A path from an input port leaves out its input buffer, which feeds every
# register of the port.
proc hold_places {path} {
  set start [get_property $path startpoint]
  set start_cell ""
  if {![get_property $start is_port]} {
    set start_cell [get_full_name [get_cells -of_objects $start]]
  }
  set places {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$start_cell eq ""} {
      set start_cell $cell
    }
    if {$cell eq $start_cell} {
      continue
    }
    set places [linsert $places 0 [get_full_name $pin]]
  }
  return $places
}

# The cells tried at a pin on a hold path: the least costly that meets the
# need at the worst end, and the one that gains most. Trying every cell at
# every pin took about 30 s an end.
set upstream_places 4
proc trial_cells {need} {
  set cells {}
  foreach cell $::cells_by_cost {
    if {[lindex [dict get $::cell_table $cell] 0] >= $need} {
      lappend cells $cell
      break
    }
  }
  lappend cells [lindex $::cells_by_cost end]
  return [lsort -unique $cells]
}

# Picks a cell from the table for the needs of one place, or "" if every
# cell takes its setup under the guard
proc choose_cell {need_fast need_slow floor} {
  set gain_cell ""
  set gain 0
  foreach cell $::cells_by_cost {
    lassign [dict get $::cell_table $cell] fast slow cost
    if {$floor - $cost < $::setup_guard} {
      continue
    }
    if {$fast >= $need_fast && $slow >= $need_slow} {
      return $cell
    }
    if {$fast > $gain} {
      set gain_cell $cell
      set gain $fast
    }
  }
  return $gain_cell
}

# Delay cell table from trials at the worst end
set worst_end [lindex [dict keys [end_slacks min $fast_scenes $hold_margin]] 0]
set cell_table [dict create]
foreach cell $delay_cells {
  dict set cell_table $cell [try_cell $worst_end $worst_end $cell]
  puts [format "eco: %-22s hold %6.2f ps at FF, %6.2f ps at SS, setup %6.2f ps at SS" $cell {*}[dict get $cell_table $cell]]
}
set cells_by_cost [lsort -command {apply {{a b} {
  expr {[lindex [dict get $::cell_table $a] 2] < [lindex [dict get $::cell_table $b] 2] ? -1 : 1}
}}} $delay_cells]

set hold_cells   {}
set guard_misses {}
set unfixed      {}
set most_rounds  6
for {set round 1} {$round <= $most_rounds} {incr round} {
  set fast_short [end_slacks min $fast_scenes $hold_margin]
  set slow_short [end_slacks min $slow_scenes $hold_margin]
  set ends [lsort -unique [concat [dict keys $fast_short] [dict keys $slow_short]]]
  puts "eco: hold round $round, [llength $ends] ends under the hold margin"
  if {![llength $ends]} {
    break
  }

  # Choices on this round's timing, then the cells
  set chosen {}
  set upstream {}
  foreach end $ends {
    if {![llength [get_pins -quiet $end]] || $end in $unfixed} {
      continue
    }
    set need_fast [expr {[dict exists $fast_short $end] ? $hold_margin - [dict get $fast_short $end] : 0}]
    set need_slow [expr {[dict exists $slow_short $end] ? $hold_margin - [dict get $slow_short $end] : 0}]
    set floor [slack_at [get_pins $end] max $setup_scenes]
    set grade [slack_at [get_pins $end] max [list $grade_scene]]
    set cell [choose_cell $need_fast $need_slow [expr {min($floor, $grade)}]]
    if {$cell ne ""} {
      lappend chosen [list $end $cell]
      continue
    }
    lappend upstream $end
  }
  foreach choice $chosen {
    lassign $choice end cell
    add_cell $end $cell
  }

  # Ends without setup room at their own pin, one at a time
  set at_end {}
  foreach end $upstream {
    set path  [lindex [find_timing_paths -to [get_pins $end] -path_delay min -scenes $hold_scenes -sort_by_slack \
                         -group_path_count 1] 0]
    set need [expr {[dict exists $fast_short $end] ? $hold_margin - [dict get $fast_short $end] : 0}]
    set best {}
    foreach place [lrange [hold_places $path] 0 [expr {$upstream_places - 1}]] {
      set floor [slack_at [get_pins $place] max $setup_scenes]
      set grade [slack_at [get_pins $place] max [list $grade_scene]]
      foreach cell [trial_cells $need] {
        lassign [try_cell $end $place $cell] fast slow cost grade_cost
        if {$fast <= 0 || $floor - $cost < $setup_guard} {
          continue
        }
        set left [expr {min($floor - $cost, $grade - $grade_cost)}]
        set trial [list $place $cell $fast $left [expr {$fast >= $need}]]
        if {$best eq "" || [lindex $trial 4] > [lindex $best 4] ||
            ([lindex $trial 4] == [lindex $best 4] && [lindex $trial 4] && [lindex $trial 3] > [lindex $best 3]) ||
            ([lindex $trial 4] == [lindex $best 4] && ![lindex $trial 4] && $fast > [lindex $best 2])} {
          set best $trial
        }
      }
    }
    if {$best ne ""} {
      lassign $best place cell fast left
      add_cell $place $cell
      puts [format "eco: %s at %s for %s, hold +%.2f ps at FF, setup %.2f ps at SS in both grades" \
        $cell $place $end $fast $left]
    } else {
      lappend at_end $end
    }
  }

  # What no upstream pin could take goes on the end's own pin, against the
  # 1.2 GHz grade's floor alone
  set chosen_late {}
  foreach end $at_end {
    set need_fast [expr {[dict exists $fast_short $end] ? $hold_margin - [dict get $fast_short $end] : 0}]
    set need_slow [expr {[dict exists $slow_short $end] ? $hold_margin - [dict get $slow_short $end] : 0}]
    set floor [slack_at [get_pins $end] max $setup_scenes]
    set cell [choose_cell $need_fast $need_slow $floor]
    if {$cell ne ""} {
      lappend chosen_late [list $end $cell]
      continue
    }
    set path [lindex [find_timing_paths -to [get_pins $end] -path_delay min -scenes $hold_scenes -sort_by_slack \
                        -group_path_count 1] 0]
    if {[get_property [get_property $path startpoint] is_port]} {
      # Hold comes first: the least costly cell that meets it
      set cell [lindex $cells_by_cost end]
      foreach candidate $cells_by_cost {
        lassign [dict get $cell_table $candidate] fast slow
        if {$fast >= $need_fast && $slow >= $need_slow} {
          set cell $candidate
          break
        }
      }
      puts [format "eco: under the setup guard at %s: %.2f ps at SS before the fix" $end $floor]
      lappend guard_misses $end
      lappend chosen_late [list $end $cell]
    } else {
      puts "eco: no place on the hold path of $end keeps the setup guard"
      lappend unfixed $end
    }
  }
  foreach choice $chosen_late {
    lassign $choice end cell
    add_cell $end $cell
  }
  puts "eco: round $round, [llength $chosen] cells at ends, [llength $upstream] ends taken upstream,\
    [llength $chosen_late] back at their ends"
  if {![llength $chosen] && ![llength $upstream]} {
    break
  }
}
foreach {end slack} [end_slacks min $hold_scenes $hold_margin] {
  puts [format "eco: under the hold margin %s %.2f ps" $end $slack]
}
puts "eco: [llength $hold_cells] delay cells, [llength $guard_misses] fixes under the setup guard"
report_scenes repaired

# An end that still misses hold stops the ECO before routing.
set misses [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
if {[llength $misses]} {
  error "eco: [llength $misses] ends miss hold after the repair"
}

# ===============================================================
# Legalization
# ===============================================================
# Only resized and new cells may move. The repair nudges a few neighbours
# of its buffers by a site or two, so every unchanged cell goes back to its
# place first. The unchanged cells are locked around the legalizer and
# return to PLACED after it. The new cells stand on free sites and mostly
# stay, but one of 1,122 overlapped another new cell once.
set added    {}
set resized  {}
set locked   {}
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
    continue
  }
  lassign [dict get $before $name] master location status
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $inst
  } elseif {$status eq "PLACED"} {
    if {[$inst getLocation] ne $location} {
      $inst setLocation {*}$location
      incr restored
    }
    lappend locked $inst
  }
}
puts "eco: [llength $added] cells added, [llength $resized] resized, $restored put back"

set places [lmap inst $locked { $inst getLocation }]
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# No locked cell moved
foreach inst $locked place $places {
  if {[$inst getLocation] ne $place} {
    error "eco: [$inst getName] moved in legalization"
  }
}

# ===============================================================
# Routing
# ===============================================================
# Every signal net of an added or resized cell is routed again.
set touched {}
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $touched} {
      continue
    }
    lappend touched $net
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# ===============================================================
# Fill and supplies
# ===============================================================
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ===============================================================
# Timing of the new layout
# ===============================================================
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
write_spef $::env(RESULTS_DIR)/6_0_eco_final.spef
read_spef -name routed $::env(RESULTS_DIR)/6_0_eco_final.spef
report_scenes final

# Each delay cell's worst setup path at the slow corner. Those under the
# guard at 800 ps count against the 1.25 GHz grade alone and are listed;
# one under it at 833 ps would break the floor of the repair.
set listed [dict create]
set floor_broken 0
foreach name $hold_cells {
  set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction==output"] 0]
  foreach scene [list $floor_scene $grade_scene] {
    set path [lindex [find_timing_paths -through $output -path_delay max -scenes $scene -sort_by_slack \
                        -group_path_count 1] 0]
    if {$path eq "" || [get_property $path slack] >= $setup_guard} {
      continue
    }
    set key [format "%-16s %-40s %-44s %8.2f ps" [get_property $scene name] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
    if {$scene eq $floor_scene} {
      puts "eco: under the setup guard at 833 ps: $key $name"
      incr floor_broken
    } else {
      dict lappend listed $key $name
    }
  }
}
set report [open $::env(REPORTS_DIR)/6_0_eco_hold_1250.rpt w]
puts $report [format "%-16s %-40s %-44s %11s  %s" scene start end slack "delay cells"]
dict for {key names} $listed {
  puts $report "$key  [join $names {, }]"
  puts "eco: 1.25 GHz grade under the setup guard: $key [join $names {, }]"
}
close $report
puts "eco: [dict size $listed] paths of delay cells under the setup guard at 800 ps, $floor_broken at 833 ps"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
