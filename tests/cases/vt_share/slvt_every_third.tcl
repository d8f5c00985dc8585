# ---------------------------------------------------------------
# slvt_every_third.tcl: layout copy with every third cell SLVT
# ---------------------------------------------------------------
read_db $::env(CASE_ODB)
set db [ord::get_db]

# Layouts placed before the SLVT cells were allowed hold no SLVT masters.
if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef $::env(CASE_SLVT_LEF)
}

set count   0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [incr count] % 3 != 0} {
    continue
  }
  if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} twin]} {
    continue
  }
  set twin_master [$db findMaster $twin]
  if {$twin_master ne "NULL" && [$inst swapMaster $twin_master]} {
    incr swapped
  }
}
puts "slvt_every_third: $swapped of $count logic cells swapped to SLVT"

write_db $::env(CASE_OUTPUT)
