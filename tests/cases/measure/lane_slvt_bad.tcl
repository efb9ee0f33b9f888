# Deliberately bad lane: every LVT logic cell swapped for its SLVT twin

read_db $::env(CASE_INPUT)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master getType] ne "CORE" || ![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin] } {
    continue
  }
  set twin_master [$db findMaster $twin]
  if { $twin_master ne "NULL" && [$inst swapMaster $twin_master] } {
    incr swapped
  }
}
puts "Swapped $swapped cells to SLVT"
write_db $::env(CASE_OUTPUT)
