# Layout picture

foreach lef $::env(PICTURE_LEF) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Drop the supply wires, which hide the cells, in this session only
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
save_image -resolution 0.25 $::env(PICTURE_PNG)
