# Layout picture of the spare cells

foreach lef $::env(PICTURE_LEF) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Drop the supply wires and every standard cell but the spares, in this session only, so that the clusters
# show against the SRAMs and the outline
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
set used {}
if {[info exists ::env(PICTURE_USED)]} {
  set used $::env(PICTURE_USED)
}

# Keep the wires of the nets that the rewired spares join, and drop all others
set kept_nets {}
foreach name $used {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend kept_nets [[$iterm getNet] getName]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [lsearch -exact $kept_nets [$net getName]] < 0 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Frame the rewired spares, 12 um beyond them, where the area is automatic
set area ""
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) eq "auto"} {
  set dbu [$block getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach name $used {
    set box [[$block findInst $name] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set margin [expr {12 * $dbu}]
  set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {expr {$value / double($dbu)}}]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match "spare_*" [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
if {$area ne ""} {
  save_image -area $area -resolution 0.02 $::env(PICTURE_PNG)
} else {
  save_image -resolution 0.1 $::env(PICTURE_PNG)
}
