# Layout picture of the cells that an ECO changed

foreach lef $::env(PICTURE_LEF) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Drop the supply wires, every standard cell but the named ones and every wire but theirs, in this session
# only, so that the changed logic shows against the SRAMs and the outline
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
set changed [dict create]
set kept_nets [dict create]
foreach name $::env(PICTURE_CHANGED) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "Picture: no instance $name"
  }
  dict set changed $name 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set kept_nets [[$iterm getNet] getName] 1
    }
  }
}
puts "Picture: [dict size $changed] cells on [dict size $kept_nets] nets"
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $kept_nets [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $changed [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
save_image -resolution 0.05 $::env(PICTURE_PNG)
