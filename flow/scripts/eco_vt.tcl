# ---------------------------------------------------------------
# eco_vt.tcl: SLVT cells of the routed top back to LVT
# ---------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X

set block  [ord::get_db_block]
set modes  $::env(ECO_MODES)
set margin $::env(ECO_VT_MARGIN)

# ===============================================================
# Modes
# ===============================================================
# The session loads the slow corner alone, with every mode's sign-off
# constraints side by side, as the hold ECO does at the fast corner.
set ::clock_tree_built 1
foreach mode $modes {
  set_mode $mode
  if {$mode ne [lindex $modes 0]} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  }
  read_sdc $::env(ECO_SDC_DIR)/$::env(DESIGN_NAME)_$mode.sdc
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# Worst setup slack over every scene
proc worst_setup {} {
  set worst {}
  foreach scene [get_scenes] {
    set path [lindex [find_timing_paths -path_delay max -scenes $scene -sort_by_slack -group_path_count 1] 0]
    if {$path ne ""} {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc output_pin {name} {
  lindex [get_pins -of_objects [get_cells $name] -filter "direction==output"] 0
}

# ===============================================================
# Cells to swap
# ===============================================================
# The repairs after the tree and after global routing made cells SLVT
# wherever a path missed their margins, and most of those paths now keep
# far more slack than the routed top needs. Each SLVT cell of the logic
# becomes its LVT twin, of the same footprint and pins, so the routes stay
# as they are. The clock trunks and tree keep their cells, and so do the
# registers and clock gates, whose clock pins load the tree: a swap there
# moves the clock of every register on the same leaf.
set before_slack [worst_setup]
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_SL $master] || [$inst isDoNotTouch] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master]} {
    continue
  }
  set clocked 0
  set driven 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set driven 1
      if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
  }
  regsub {_SL$} $master {_L} twin
  if {$clocked || !$driven || [get_lib_cells -quiet */$twin] eq ""} {
    continue
  }
  lappend cells [list [$inst getName] [get_property [output_pin [$inst getName]] slack_max] $master $twin]
}
puts "eco_vt: [llength $cells] SLVT cells of the logic, worst setup slack [format %.1f $before_slack] ps"

# ===============================================================
# Swaps
# ===============================================================
# Cells are taken from the most slack down. A swap stays where the cell's
# own output keeps the margin, which holds every path through it.
set swapped {}
foreach cell [lsort -real -decreasing -index 1 $cells] {
  lassign $cell name slack master twin
  if {$slack < $margin} {
    break
  }
  replace_cell $name $twin
  if {[get_property [output_pin $name] slack_max] < $margin} {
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
for {set round 0} {$round < 100 && [worst_setup] < $floor} {incr round} {
  foreach scene [get_scenes] {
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
set after_slack [worst_setup]
puts "eco_vt: [dict size $swapped] cells to LVT, $taken_back taken back, worst setup slack [format %.1f $after_slack] ps"
if {$after_slack < $floor - 1.0} {
  error "eco_vt: worst setup slack [format %.1f $after_slack] ps is under [format %.1f $floor] ps"
}

write_db $::env(ECO_VT_OUTPUT)
