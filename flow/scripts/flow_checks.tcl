# ---------------------------------------------------------------
# flow_checks.tcl: constraint, macro and supply checks of a stage
# ---------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FLOW_STAGE).odb

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}

proc fail {text} {
  upvar 1 failures failures
  lappend failures $text
  puts "FAIL: $text"
}

# ===============================================================
# Constraints
# ===============================================================
# The flow's own SDC is read afresh, because the copies that the steps write
# have already dropped whatever matched nothing.
with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
puts $sdc_messages
foreach line [split $sdc_messages "\n"] {
  if {[regexp {\[(WARNING|ERROR) } $line]} {
    fail "constraints: $line"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Every endpoint timed, every register clocked, no loop
# UNTIMED_OUTPUTS names the only outputs that may stay unconstrained, each
# with the reason in UNTIMED_REASON. Every one of them must still be listed
# by check_setup, so the exception goes once the cause has gone.
set untimed [expr {[info exists ::env(UNTIMED_OUTPUTS)] ? $::env(UNTIMED_OUTPUTS) : ""}]
set accepted {}
with_output_to_variable setup_messages { check_setup -verbose }
puts $setup_messages
set section ""
foreach line [split $setup_messages "\n"] {
  if {[regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.} $line]} {
    set section unconstrained
  } elseif {[regexp {^Warning: } $line]} {
    set section other
    fail "check_setup: $line"
  } elseif {$section eq "unconstrained" && [regexp {^\s+(\S+)\s*$} $line -> endpoint]} {
    if {$endpoint in $untimed} {
      lappend accepted $endpoint
    } else {
      fail "check_setup: unconstrained endpoint $endpoint"
    }
  } elseif {[string trim $line] ne ""} {
    set section ""
  }
}
foreach endpoint $untimed {
  if {$endpoint ni $accepted} {
    fail "check_setup: $endpoint is not among the unconstrained endpoints, so UNTIMED_OUTPUTS must drop it"
  }
}
if {[llength $accepted] > 0} {
  puts "flow_checks: [llength $accepted] unconstrained outputs accepted: $::env(UNTIMED_REASON)"
}

# ===============================================================
# Macros
# ===============================================================
# Each macro is fixed, on the manufacturing grid, inside the core, R0 or MY,
# and overlaps no other.
set core   [$block getCoreArea]
set grid   [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fail "macros: none found"
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ===============================================================
# Supplies
# ===============================================================
# Every supply pin of every instance is on its net, and each supply net's
# grid is connected. Before detailed placement the cells are off their rows,
# so only the grid and the macros are judged.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "$open_supplies supply pins in all are not on their nets"
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    fail "power grid of [$net getName]: $message"
  }
}

# ===============================================================
# Barred cells
# ===============================================================
# No step of the layout may choose a barred cell. The cells that the RTL
# instantiates through its wrappers (RTL_CELLS) are the only exception.
set barred_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $::env(RTL_CELLS)} {
    continue
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} {
      incr barred_count
      if {$barred_count <= 10} {
        fail "barred cell: [$inst getName] is $master, which $pattern bars"
      }
      break
    }
  }
}
if {$barred_count > 10} {
  fail "$barred_count instances in all are barred cells"
}

# ===============================================================
# Timing at this stage
# ===============================================================
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 10 -format end

# Netlist for the equivalence check, without the taps
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/$::env(FLOW_STAGE).v

if {[llength $failures] > 0} {
  puts "flow_checks: [llength $failures] failures at $::env(FLOW_STAGE)"
  exit 1
}
puts "flow_checks: clean at $::env(FLOW_STAGE)"
