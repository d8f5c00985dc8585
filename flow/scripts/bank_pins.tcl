# ---------------------------------------------------------------
# bank_pins.tcl: port edges of the stash bank
# ---------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# The response data alone needs over 512 slots on the north edge, more than
# the room between the macro columns holds at two tracks a pin, so the pins
# spread over the whole core width and reach the logic on M5 over the macros.
set pins_lx  [expr {[$core xMin] / double($dbu)}]
set pins_ux  [expr {[$core xMax] / double($dbu)}]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# Edges by interface
set south_ports [lmap port [get_ports {rst_n wr_* inv_*}] {get_full_name $port}]
set north_ports [lmap port [get_ports {rd_* err_* init_done scan_*}] {get_full_name $port}]

foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ne "clk" && $name ni $south_ports && $name ni $north_ports} {
    error "bank_pins: port $name has no edge"
  }
}

set_io_pin_constraint -pin_names $south_ports -region bottom:$pins_lx-$pins_ux
set_io_pin_constraint -pin_names $north_ports -region top:$pins_lx-$pins_ux

# Clock in the middle of the south edge, below the centre of the clock tree
place_pin -pin_name clk -layer M5 -location [list $middle_x [expr {[$die yMin] / double($dbu)}]] \
  -force_to_die_boundary
