# Cell count of a final layout

read_db $::env(CELLS_ODB)
set block [ord::get_db_block]

# Count the logic cells apart from fill, decap, taps, spare cells and blocks
set logic 0
set physical 0
set spares 0
set blocks 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr blocks
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    incr physical
  } elseif {[string match "spare_*" [$inst getName]]} {
    incr spares
  } else {
    incr logic
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
}
puts [format "Cells %s: %d logic cells (%.1f um2), %d spare cells, %d fill, decap and tap cells, %d blocks" \
  $::env(CELLS_LEVEL) $logic $area $spares $physical $blocks]
