# Damaged lane floorplan

foreach lef $::env(CHECK_LEF) {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

# Move a cell into the corner blockage
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$die xMax] - 4000}] [expr {[$die yMin] + 2160}]
    puts "Moved [$inst getName] into the corner"
    break
  }
}

# Turn an SRAM with its pins away from the logic
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set orientation [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
    $inst setPlacementStatus PLACED
    $inst setOrient $orientation
    puts "Turned [$inst getName] to $orientation"
    break
  }
}

# Move a pin to the south edge
set bterm [$block findBTerm advance]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set height [$box getDY]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x0 [$die yMin] $x1 [expr {[$die yMin] + $height}]
$bpin setPlacementStatus PLACED
puts "Moved pin advance to the south edge"

# Break a scan chain at one flop
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    puts "Cut a chain at [$inst getName]"
    break
  }
}

write_def $::env(BAD_DEF)
