# ---------------------------------------------------------------
# bank_place_ports.tcl: setup repair, then a buffer at each input
# ---------------------------------------------------------------
source [file join [file dirname [info script]] place_repair.tcl]

# ===============================================================
# Input buffers
# ===============================================================
# Setup repair with ideal clocks may take out the buffer that the flow put
# on an input port (wr_valid into the boundary clock gate). Sign-off wants
# a buffer between every port and its logic, and the tree leaves that path
# over 70 ps of setup slack, so each input that drives logic directly gets
# a buffer back. The buffer is kept under dont_touch, because the repair
# after the tree takes such buffers out again.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [$port getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name port_input -net_name port_input_net
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
    puts "bank_place_ports: buffer on [$port getName]"
    incr port_buffers
  }
}
puts "bank_place_ports: $port_buffers input ports buffered again"

if {$port_buffers > 0} {
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
}
