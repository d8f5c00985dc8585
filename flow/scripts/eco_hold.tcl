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
set hold_margin  $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

# ===============================================================
# Reports
# ===============================================================
# Worst hold and setup slack and the hold misses of each scene
proc report_scenes {stage} {
  foreach mode $::modes {
    foreach scene [get_scenes -modes $mode] {
      set hold   [lindex [find_timing_paths -path_delay min -scenes $scene -sort_by_slack -group_path_count 1] 0]
      set setup  [lindex [find_timing_paths -path_delay max -scenes $scene -sort_by_slack -group_path_count 1] 0]
      set misses [find_timing_paths -path_delay min -scenes $scene -slack_max 0 -group_path_count 100000 \
                    -endpoint_path_count 1]
      puts [format "eco: %-8s %-8s %-14s hold %8.2f ps  setup %8.2f ps  hold misses %3d" $stage $mode \
        [get_property $scene name] [get_property $hold slack] [get_property $setup slack] [llength $misses]]
    }
  }
}

# Endpoints below the hold margin in any mode, worst first
proc hold_short_ends {} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $::hold_margin -sort_by_slack \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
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
# Modes
# ===============================================================
# Each mode gets the sign-off constraints and a scene at every corner of
# the session. The first mode takes over the corners' own scenes. The modes
# stay side by side, so every repair below sees all of them and no later
# mode undoes an earlier one. The constraints count port budgets from the
# built tree.
set ::clock_tree_built 1
foreach mode $modes {
  set_mode $mode
  if {$mode ne [lindex $modes 0]} {
    foreach corner $::env(CORNERS) {
      define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
  }
  read_sdc $::env(ECO_SDC_DIR)/$::env(DESIGN_NAME)_$mode.sdc
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]

# ===============================================================
# Parasitics
# ===============================================================
# Sign-off's SPEF where one is given, else an extraction of the routed
# layout, which serves both corners under the kit's one set of RC rules
if {$::env(ECO_SPEF) ne ""} {
  read_spef $::env(ECO_SPEF)
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}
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
# The setup margin keeps the repair's own buffers off paths with less
# setup slack than that at the fast corner, so that the slow corner, which
# this session does not load, loses nothing on them. Every cell of the
# routed layout keeps its size, since a larger cell would move in
# legalization: the repair only adds buffers. ECO_REPAIR_OPTIONS holds the
# layout tool's own options that keep cells in place and the die unplaced.
# No cell goes on an input port's own net either: its wire from the pin to
# the input buffer can be long, and a delay cell there drove 12 fF at
# 286 ps of slew (rd_rel_id[4], 161 ps at SS).
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    lappend port_nets $net
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 1
}
foreach net $port_nets {
  $net setDoNotTouch 1
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$::env(ECO_REPAIR_OPTIONS)
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net $port_nets {
  $net setDoNotTouch 0
}

# New cells into free room, each after the cell that drives it
set settled {}
set waiting [lmap inst [$block getInsts] { expr {[dict exists $before [$inst getName]] ? [continue] : $inst} }]
while {[llength $waiting]} {
  set later {}
  foreach inst $waiting {
    set input  [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set driver [lindex [lmap iterm [[$input getNet] getITerms] {
      expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
    }] 0]
    if {$driver ne "" && ![dict exists $before [$driver getName]] && $driver ni $settled} {
      lappend later $inst
      continue
    }
    place_in_room $inst
    lappend settled $inst
  }
  if {[llength $later] == [llength $waiting]} {
    error "eco: no order in which to place [llength $later] new cells"
  }
  set waiting $later
}

# Ends the repair left (RSZ-0064)
# Each gets a delay cell at its own pin, where its setup slack allows one.
# The cells mend a few dozen leftovers (29 to 33 once the top's trunks had
# six steps); more than 40 points at the constraints or the margins, so the
# ECO stops.
set delay_cell $::env(ECO_DELAY_CELL)
set most_delay_cells 40
for {set round 1} {$round <= 3} {incr round} {
  set inserted 0
  set pins [hold_short_ends]
  if {[llength $pins] > $most_delay_cells} {
    error "eco: [llength $pins] ends under the hold margin after the repair, over $most_delay_cells"
  }
  foreach pin $pins {
    set setup [lindex [find_timing_paths -path_delay max -to $pin -sort_by_slack -group_path_count 1] 0]
    if {[get_property $pin is_port] || ($setup ne "" && [get_property $setup slack] < $setup_margin)} {
      continue
    }
    set inst [insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name eco_hold \
                -net_name eco_hold_net]
    place_in_room [$block findInst [get_full_name $inst]]
    lappend settled [$block findInst [get_full_name $inst]]
    puts "eco: delay cell at [get_full_name $pin]"
    incr inserted
  }
  if {!$inserted} {
    break
  }
}
foreach pin [hold_short_ends] {
  puts "eco: under the hold margin [get_full_name $pin]"
}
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
report_scenes final

write_db $::env(RESULTS_DIR)/6_1_fill.odb
