# ---------------------------------------------------------------
# square_die.tcl: top layout copy with a square die
# ---------------------------------------------------------------
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Bank 3 moves 5 um east, which widens its channel to bank 2.
set bank [$block findInst u_bank3]
lassign [$bank getLocation] x y
set status [$bank getPlacementStatus]
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + 5 * $dbu}] $y
$bank setPlacementStatus $status

# The die keeps its height and southwest corner.
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dy]}] [$die yMax]]
puts "square_die: u_bank3 moved 5 um east, die [expr {[$die dy] / double($dbu)}] um square"

write_db $::env(CASE_OUTPUT)
