# Lane placement with a cut supply grid

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Drop the power straps and vias over the lowest SRAM
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $srams]
set sram [lindex $srams 0]
set area [$sram getBBox]
set dropped 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      odb::dbSBox_destroy $box
      incr dropped
    }
  }
}
if {$dropped == 0} {
  error "no power shape over [$sram getName]"
}
puts "Dropped $dropped power shapes over [$sram getName]"

write_db $::env(BAD_ODB)
