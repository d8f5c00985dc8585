# ---------------------------------------------------------------
# missing_groups.tcl: bank layout copy with spare groups lost
# ---------------------------------------------------------------
read_db $::env(CASE_ODB)
set block [ord::get_db_block]

# Groups 4 to 6, in the middle of the column, go with their tie nets.
set removed 0
foreach group {04 05 06} {
  set net [$block findNet spare_g${group}_low]
  $net setDoNotTouch 0
  foreach inst [$block getInsts] {
    if {[string match spare_g${group}_* [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  odb::dbNet_destroy $net
}

# Group 0's NAND2 drives its inverter, which leaves the tie. Both cells and
# the new net go back under dont_touch, so only the wiring is wrong.
set nand [$block findInst spare_g00_nand0]
set inverter [$block findInst spare_g00_inv0]
set low [$block findNet spare_g00_low]
$nand setDoNotTouch 0
$inverter setDoNotTouch 0
$low setDoNotTouch 0
set wired [odb::dbNet_create $block spare_g00_wired]
foreach iterm [$nand getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm connect $wired
  }
}
foreach iterm [$inverter getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $wired
  }
}
$nand setDoNotTouch 1
$inverter setDoNotTouch 1
$low setDoNotTouch 1
$wired setDoNotTouch 1
puts "missing_groups: $removed spare cells removed, spare_g00_nand0 drives spare_g00_inv0"

write_db $::env(CASE_OUTPUT)
