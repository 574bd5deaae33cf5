# Layout picture of the nets that an ECO changed

foreach lef $::env(PICTURE_LEF) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Drop the supply wires, every other wire and every standard cell off the named nets, in this session
# only, so that the changed nets and the cells that they join show alone
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
set kept_nets [dict create]
set kept_cells [dict create]
foreach name $::env(PICTURE_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "Picture: no net $name"
  }
  dict set kept_nets $name 1
  foreach iterm [$net getITerms] {
    dict set kept_cells [[$iterm getInst] getName] 1
  }
}
puts "Picture: [dict size $kept_nets] nets on [dict size $kept_cells] cells"
foreach net [$block getNets] {
  if {![dict exists $kept_nets [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Frame the kept cells, 8 um beyond them
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach name [dict keys $kept_cells] {
  set box [[$block findInst $name] getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set margin [expr {8 * $dbu}]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {expr {$value / double($dbu)}}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $kept_cells [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
save_image -area $area -resolution 0.01 $::env(PICTURE_PNG)
