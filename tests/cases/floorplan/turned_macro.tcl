# ---------------------------------------------------------------
# turned_macro.tcl: bank layout copy with a turned macro
# ---------------------------------------------------------------
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]

# u_data2 turns R180 on its own footprint, so only its orientation and
# pins are wrong.
set macro  [$block findInst u_data2.u_macro]
set left   [[$macro getBBox] xMin]
set bottom [[$macro getBBox] yMin]
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setLocation $left $bottom
$macro setPlacementStatus $status

# rd_rsp_data[5] moves from the north edge to the same x on the south edge.
set bterm [$block findBTerm {rd_rsp_data[5]}]
foreach bpin [$bterm getBPins] {
  foreach shape [$bpin getBoxes] {
    set pin_layer  [$shape getTechLayer]
    set pin_left   [$shape xMin]
    set pin_right  [$shape xMax]
    set pin_height [$shape getDY]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $pin_layer $pin_left [$die yMin] $pin_right [expr {[$die yMin] + $pin_height}]
$bpin setPlacementStatus PLACED
puts "turned_macro: u_data2.u_macro [$macro getOrient], rd_rsp_data\[5\] on the south edge"

write_db $::env(CASE_OUTPUT)
