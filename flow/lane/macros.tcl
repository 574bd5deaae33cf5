# Lane SRAM column

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo_y $::env(MACRO_ROWS_HALO_Y)

# Find the SRAMs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]

# Stack them on the west edge of the core, pins turned east toward the logic
set x [expr {[$core xMin] / double($dbu)}]
set y [expr {[$core yMin] / double($dbu)}]
foreach name $srams {
  set inst [$block findInst $name]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $::env(MACRO_ORIENTATION)
  set y [expr {$y + $height + 2 * $halo_y}]
}
puts "SRAMs: [llength $srams] in a column at x [format %.3f $x] um"
