# ---------------------------------------------------------------
# top_macros.tcl: bank row and line map macros of the top
# ---------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set banks [instances_of pbc_bank]
set maps  [instances_of fakeram_256x64]
if {[llength $banks] != 4 || [llength $maps] != 2} {
  error "top_macros: expected 4 banks and 2 map macros, found [llength $banks] and [llength $maps]"
}

# Bank row
# Banks 0 to 3 stand west to east above the south strip, with plain channels
# between them. Their keep-outs meet in the channels, so no row and no cell
# is left there.
set west_column $::env(TOP_WEST_COLUMN)
set south_strip $::env(TOP_SOUTH_STRIP)
set channel     $::env(TOP_CHANNEL)
set x [expr {$core_lx + $west_column}]
foreach name $banks {
  set inst [$block findInst $name]
  place_macro -macro_name $name -location [list $x [expr {$core_ly + $south_strip}]] -orientation R0
  $inst setPlacementStatus FIRM
  set x [expr {[[$inst getBBox] xMax] / double($dbu) + $channel}]
}

# Line map macros
# Both stand at the east side of the west column, one channel from bank 0,
# with their pins facing west to the allocator. They are stacked about the
# middle of the core height.
set bank0_lx [expr {[[[$block findInst [lindex $banks 0]] getBBox] xMin] / double($dbu)}]
set map_master [[$block findInst [lindex $maps 0]] getMaster]
set map_width  [expr {[$map_master getWidth] / double($dbu)}]
set map_height [expr {[$map_master getHeight] / double($dbu)}]
set gap [expr {2.0 * $::env(MACRO_ROWS_HALO_Y)}]
set y [expr {($core_ly + $core_uy) / 2.0 - $map_height - $gap / 2.0}]
foreach name $maps {
  set inst [$block findInst $name]
  place_macro -macro_name $name -location [list [expr {$bank0_lx - $channel - $map_width}] $y] -orientation R0
  $inst setPlacementStatus FIRM
  set y [expr {[[$inst getBBox] yMax] / double($dbu) + $gap}]
}
