# Lane placement with a moved SRAM

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Slide the second SRAM halfway onto the first
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $srams]
set first [lindex $srams 0]
set second [lindex $srams 1]
lassign [$second getLocation] x y
set y [expr {[[$first getBBox] yMin] + [[$first getBBox] getDY] / 2}]
$second setPlacementStatus PLACED
$second setLocation $x $y
puts "Moved [$second getName] onto [$first getName]"

write_db $::env(BAD_ODB)
