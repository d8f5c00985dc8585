# ---------------------------------------------------------------
# top_pins.tcl: port edges of the top
# ---------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_lx  [expr {[$die xMin] / double($dbu)}]
set die_ly  [expr {[$die yMin] / double($dbu)}]
set core_lx [expr {[$core xMin] / double($dbu)}]

# Edges by interface
set west_ports  [lmap port [get_ports {ing_*}] {get_full_name $port}]
set south_ports [lmap port [get_ports {tail_*}] {get_full_name $port}]
set east_ports  [lmap port [get_ports {rd_*}] {get_full_name $port}]
set desc_ports  [lmap port [get_ports {desc_*}] {get_full_name $port}]
set north_ports [lmap port [get_ports {cfg_* scan_in* scan_out*}] {get_full_name $port}]
set test_ports  {test_mode scan_en}
set corner_ports {clk rst_n}

foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $corner_ports && $name ni $west_ports && $name ni $south_ports
      && $name ni $east_ports && $name ni $desc_ports && $name ni $north_ports
      && $name ni $test_ports} {
    error "top_pins: port $name has no edge"
  }
}

# The tail port leaves from the south end of the west column, so its pins
# stay below the west column and bank 0, clear of the clock corner.
set tail_lx [expr {$core_lx + 10.0}]
set tail_ux [expr {$core_lx + $::env(TOP_WEST_COLUMN) + 80.0}]

# The descriptor path runs east along the south strip, so the descriptor
# pins stand on the east edge beside that strip, next to the output stage
# that top_regions.tcl keeps there.
set desc_uy [expr {[$core yMin] / double($dbu) + $::env(TOP_SOUTH_STRIP)}]

set_io_pin_constraint -pin_names $west_ports  -region left:*
set_io_pin_constraint -pin_names $south_ports -region bottom:$tail_lx-$tail_ux
set_io_pin_constraint -pin_names $east_ports  -region right:*
set_io_pin_constraint -pin_names $desc_ports  -region right:$die_ly-$desc_uy
set_io_pin_constraint -pin_names $north_ports -region top:*

# The stagger controller stands at the clock corner and samples scan_en
# and test_mode there, so both pins stand at the west end of the north
# edge, where the way down the west column is shortest.
set test_ux [expr {$die_lx + 12.0}]
set_io_pin_constraint -pin_names $test_ports  -region top:$die_lx-$test_ux

# Clock and reset at the southwest corner, where the cluster spine enters
place_pin -pin_name clk   -layer M5 -location [list [expr {$die_lx + 2.0}] $die_ly] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$die_lx + 3.0}] $die_ly] -force_to_die_boundary
