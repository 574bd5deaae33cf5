# Lane with a wire under the keep-out

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Draw an M3 wire across the blocked south-east corner, where the top's keep-out covers each lane
set net [odb::dbNet_create $block keepout_fault]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
set y [expr {[$die yMin] + 4 * $dbu}]
$encoder addPoint [expr {[$die xMax] - 6 * $dbu}] $y
$encoder addPoint [expr {[$die xMax] - 2 * $dbu}] $y
$encoder end
puts "Drew an M3 wire of [$net getName] into the blocked corner"
write_db $::env(BAD_ODB)
