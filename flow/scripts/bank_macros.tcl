# ---------------------------------------------------------------
# bank_macros.tcl: SRAM columns of the stash bank
# ---------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]

# Macros by master, in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

set data_macros  [macros_of fakeram_256x128]
set check_macros [macros_of fakeram_256x64]
set tag_macros   [macros_of fakeram7_64x28]
if {[llength $data_macros] != 4 || [llength $check_macros] != 1 || [llength $tag_macros] != 4} {
  error "bank_macros: expected 4 data, 1 check-bit and 4 tag macros, found\
    [llength $data_macros], [llength $check_macros] and [llength $tag_macros]"
}

# Columns, south to north
# Every macro has its pins on its west edge, so the west column is mirrored
# and both columns face the logic between them. The tag macros end the east
# column, next to the read request pins on the north edge.
set west_column [list [lindex $data_macros 0] [lindex $data_macros 1] [lindex $check_macros 0]]
set east_column [concat [lrange $data_macros 2 3] $tag_macros]

# Keep-out between stacked macros, twice the row cut of the tapcell step
set gap [expr {2.0 * $::env(MACRO_ROWS_HALO_Y)}]

# Hooks run inside a procedure, so this one takes the core edges as arguments.
proc stack {names side core_lx core_ux y gap} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  foreach name $names {
    set inst  [$block findInst $name]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$side eq "west"} {
      place_macro -macro_name $name -location [list $core_lx $y] -orientation MY
    } else {
      place_macro -macro_name $name -location [list [expr {$core_ux - $width}] $y] -orientation R0
    }
    $inst setPlacementStatus FIRM
    set y [expr {[[$inst getBBox] yMax] / double($dbu) + $gap}]
  }
}

stack $west_column west $core_lx $core_ux $core_ly $gap
stack $east_column east $core_lx $core_ux $core_ly $gap
