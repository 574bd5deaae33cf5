# Lane with too many SLVT cells

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Swap RVT and LVT logic cells to their SLVT twins until well over the limit
set target [expr {[llength [$block getInsts]] / 3}]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} twin]} {
    continue
  }
  set slvt [$db findMaster $twin]
  if {$slvt eq "NULL"} {
    continue
  }
  $inst swapMaster $slvt
  incr swapped
  if {$swapped >= $target} {
    break
  }
}
puts "Swapped $swapped cells to SLVT"
write_db $::env(BAD_ODB)
