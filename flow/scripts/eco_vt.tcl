# ---------------------------------------------------------------
# eco_vt.tcl: threshold swaps of the routed top
# ---------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X

set block       [ord::get_db_block]
set modes       $::env(ECO_MODES)
set margin      $::env(ECO_VT_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set most_share  $::env(ECO_VT_SHARE)

# ===============================================================
# Modes
# ===============================================================
# Every mode's sign-off constraints side by side at both corners: setup is
# judged at the slow corner, hold at the fast one. As in the hold ECO, the
# parasitics come first and each mode's constraints are read with its fast
# scene alone, so that the fast corner's port budgets count from the
# register that sign-off takes.
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set spef $::env(RESULTS_DIR)/6_1_eco_vt.spef
write_spef $spef
read_spef -name routed $spef

set ::clock_tree_built 1
set_mode layout
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES) -spef routed
  read_sdc $::env(ECO_SDC_DIR)/$::env(DESIGN_NAME)_$mode.sdc
  set_propagated_clock [all_clocks]
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef routed
}

set setup_scenes [lmap mode $modes { get_scenes ${mode}_slow }]
set hold_scenes  [lmap mode $modes { get_scenes ${mode}_fast }]
set grade_scene  [get_scenes [lsearch -inline $modes func*]_slow]

# ===============================================================
# Reports
# ===============================================================
proc worst {delay scenes} {
  set worst {}
  foreach scene $scenes {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] 0]
    if {$path ne ""} {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# SLVT share of the logic cells, counted as the share check counts it
proc slvt_share {} {
  set cells 0
  set slvt  0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]] ||
        [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  list $slvt $cells
}

proc report_stage {stage} {
  foreach mode $::modes {
    set setup [worst max [list [get_scenes ${mode}_slow]]]
    set hold  [worst min [list [get_scenes ${mode}_fast]]]
    set short [find_timing_paths -path_delay min -scenes [get_scenes ${mode}_fast] -slack_max $::hold_margin \
                 -group_path_count 100000 -endpoint_path_count 1]
    puts [format "eco_vt: %-7s %-9s setup at SS %8.2f ps  hold at FF %8.2f ps  under the hold margin %d" \
      $stage $mode $setup $hold [llength $short]]
  }
  lassign [slvt_share] slvt cells
  puts [format "eco_vt: %-7s SLVT %d of %d cells, %.2f%%" $stage $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

proc output_pin {name} {
  lindex [get_pins -of_objects [get_cells $name] -filter "direction==output"] 0
}

# Worst slack through a cell's output in some scenes
proc cell_slack {name delay scenes} {
  set path [lindex [find_timing_paths -through [output_pin $name] -path_delay $delay -scenes $scenes \
                      -sort_by_slack -group_path_count 1] 0]
  expr {$path eq "" ? 1.0e6 : [get_property $path slack]}
}

# Ends under the hold margin at the fast corner
proc hold_short_ends {} {
  lsort -unique [lmap path [find_timing_paths -path_delay min -scenes $::hold_scenes -slack_max $::hold_margin \
                              -group_path_count 100000 -endpoint_path_count 1] {
    get_full_name [get_property $path endpoint]
  }]
}

report_stage before
set short_before [hold_short_ends]

# ===============================================================
# Cells that may change flavour
# ===============================================================
# Logic cells only. The clock trunks and tree keep their cells, and so do
# the registers and clock gates, whose clock pins load the tree: a swap
# there moves the clock of every register on the same leaf. Delay cells
# and the buffers of hold repair never change, since a faster cell gives
# back the hold it was put in for.
proc swappable {inst} {
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|HB|TAP|FILL|DECAP|TIE)} $master] ||
      [regexp {^(eco_hold|eco_input|hold)} [$inst getName]]} {
    return 0
  }
  set driven 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set driven 1
      if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        return 0
      }
    }
  }
  return $driven
}

# ===============================================================
# SLVT back to LVT
# ===============================================================
# The repairs after the tree and after global routing made cells SLVT
# wherever a path missed their margins, and most of those paths now keep
# far more slack than the routed top needs. Each SLVT logic cell becomes
# its LVT twin, of the same footprint and pins, so the routes stay as they
# are. Cells are taken from the most slack down, and a swap stays where the
# cell's own output keeps the margin at the slow corner, which holds every
# path through it.
set before_slack [worst max $setup_scenes]
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_SL $master] || ![swappable $inst]} {
    continue
  }
  regsub {_SL$} $master {_L} twin
  if {[get_lib_cells -quiet */$twin] eq ""} {
    continue
  }
  lappend cells [list [$inst getName] [cell_slack [$inst getName] max $setup_scenes] $master $twin]
}
puts "eco_vt: [llength $cells] SLVT cells of the logic, worst setup slack [format %.1f $before_slack] ps"

set swapped {}
foreach cell [lsort -real -decreasing -index 1 $cells] {
  lassign $cell name slack master twin
  if {$slack < $margin} {
    break
  }
  replace_cell $name $twin
  if {[cell_slack $name max $setup_scenes] < $margin} {
    replace_cell $name $master
  } else {
    dict set swapped $name $master
  }
}

# A swap also changes the load on the cell's drivers, which can take
# slack from paths that do not pass through it. Swaps on the worst path of
# a scene that fell below the margin, or below the slack before, and on the
# nets that it drives, are taken back.
set floor [expr {min($margin, $before_slack)}]
set taken_back 0
for {set round 0} {$round < 100 && [worst max $setup_scenes] < $floor} {incr round} {
  foreach scene $setup_scenes {
    set path [lindex [find_timing_paths -path_delay max -scenes $scene -sort_by_slack -group_path_count 1] 0]
    if {$path eq "" || [get_property $path slack] >= $floor} {
      continue
    }
    set names {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      lappend names [get_full_name [get_cells -of_objects $pin]]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
          lappend names [get_full_name [get_cells -of_objects $load]]
        }
      }
    }
    foreach name [lsort -unique $names] {
      if {[dict exists $swapped $name]} {
        replace_cell $name [dict get $swapped $name]
        dict unset swapped $name
        incr taken_back
      }
    }
  }
}

# A residue under 1 ps from loads further along the path is accepted.
set after_slack [worst max $setup_scenes]
puts "eco_vt: [dict size $swapped] cells to LVT, $taken_back taken back, worst setup slack [format %.1f $after_slack] ps"
if {$after_slack < $floor - 1.0} {
  error "eco_vt: worst setup slack [format %.1f $after_slack] ps is under [format %.1f $floor] ps"
}
report_stage lvt

# ===============================================================
# SLVT on the worst paths
# ===============================================================
# The ends under the margin at the slow corner are taken worst first, in
# the functional mode at 800 ps, and each LVT or RVT cell of an end's worst
# path is tried as its SLVT twin while the share allows. A swap stays
# where it gains setup there, no mode's setup through the cell or its
# drivers falls, and the cell's hold slack at the fast corner stays above
# the hold margin in every mode: a faster cell speeds the short paths
# through it as well, and a scan hop padded only to that margin then fails
# in shift.
lassign [slvt_share] slvt total
set budget [expr {int(floor($most_share / 100.0 * $total)) - $slvt}]
set least_gain 0.5
puts "eco_vt: room for $budget SLVT cells under $most_share%"

proc drivers_of {name} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        lappend pins $driver
      }
    }
  }
  return $pins
}

proc through_slacks {name} {
  set slacks {}
  set pins [concat [list [output_pin $name]] [drivers_of $name]]
  foreach scene $::setup_scenes {
    foreach pin $pins {
      set path [lindex [find_timing_paths -through $pin -path_delay max -scenes $scene -sort_by_slack \
                          -group_path_count 1] 0]
      lappend slacks [expr {$path eq "" ? 1.0e6 : [get_property $path slack]}]
    }
  }
  return $slacks
}

set faster  {}
set tried   [dict create]
set refused [dict create gain 0 hold 0 setup 0]
set ends [find_timing_paths -path_delay max -scenes $grade_scene -slack_max $margin -sort_by_slack \
            -group_path_count 100000 -endpoint_path_count 1]
set end_names [lrange [lmap path $ends { get_full_name [get_property $path endpoint] }] 0 [expr {$::env(ECO_VT_ENDS) - 1}]]
puts "eco_vt: [llength $ends] ends under $margin ps at 800 ps, the worst [llength $end_names] taken"
foreach end $end_names {
  if {$budget <= 0} {
    break
  }
  set target [expr {[llength [get_pins -quiet $end]] ? [get_pins $end] : [get_ports $end]}]
  set path [lindex [find_timing_paths -to $target -path_delay max -scenes $grade_scene -sort_by_slack \
                      -group_path_count 1] 0]
  if {$path eq "" || [get_property $path slack] >= $margin} {
    continue
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $tried $name] || $budget <= 0} {
      continue
    }
    dict set tried $name 1
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_(L|R)$} $master -> base] || ![swappable $inst] ||
        [get_lib_cells -quiet */${base}_SL] eq ""} {
      continue
    }
    set grade_before [cell_slack $name max [list $grade_scene]]
    set slacks_before [through_slacks $name]
    replace_cell $name ${base}_SL
    set reason ""
    if {[cell_slack $name max [list $grade_scene]] < $grade_before + $least_gain} {
      set reason gain
    } elseif {[cell_slack $name min $hold_scenes] <= $hold_margin} {
      set reason hold
    } else {
      foreach before $slacks_before after [through_slacks $name] {
        if {$after < $before - 0.05} {
          set reason setup
          break
        }
      }
    }
    if {$reason eq ""} {
      dict set faster $name $master
      incr budget -1
    } else {
      replace_cell $name $master
      dict incr refused $reason
    }
  }
}
puts "eco_vt: [dict size $faster] cells to SLVT on [llength $end_names] ends, room left for $budget"
puts "eco_vt: swaps refused for too little gain [dict get $refused gain], for hold [dict get $refused hold],\
  for setup lost elsewhere [dict get $refused setup]"
report_stage slvt

# ===============================================================
# Hold check
# ===============================================================
# An end that fell under the hold margin takes back the swaps of either
# kind on its worst hold path at the fast corner and on the loads of that
# path's nets, whose pins change their drivers' delay.
set reverted 0
for {set round 0} {$round < 10} {incr round} {
  set dropped [lmap end [hold_short_ends] { expr {$end in $short_before ? [continue] : $end} }]
  if {![llength $dropped]} {
    break
  }
  foreach end $dropped {
    set target [expr {[llength [get_pins -quiet $end]] ? [get_pins $end] : [get_ports $end]}]
    set path [lindex [find_timing_paths -to $target -path_delay min -scenes $hold_scenes -sort_by_slack \
                        -group_path_count 1] 0]
    set names {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      lappend names [get_full_name [get_cells -of_objects $pin]]
      if {[get_property $pin direction] eq "output"} {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
          lappend names [get_full_name [get_cells -of_objects $load]]
        }
      }
    }
    foreach name [lsort -unique $names] {
      foreach kind {faster swapped} {
        if {[dict exists [set $kind] $name]} {
          replace_cell $name [dict get [set $kind] $name]
          dict unset $kind $name
          incr reverted
        }
      }
    }
  }
}
set dropped [lmap end [hold_short_ends] { expr {$end in $short_before ? [continue] : $end} }]
puts "eco_vt: $reverted swaps taken back for hold, [llength $dropped] ends newly under the hold margin"
foreach end $dropped {
  puts "eco_vt: newly under the hold margin $end"
}
set misses [find_timing_paths -path_delay min -scenes $hold_scenes -slack_max 0 -group_path_count 100000 \
              -endpoint_path_count 1]
if {[llength $misses]} {
  error "eco_vt: [llength $misses] ends miss hold at the fast corner"
}
report_stage after

write_db $::env(ECO_VT_OUTPUT)
