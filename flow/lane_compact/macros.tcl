# Compact lane SRAMs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo_y $::env(MACRO_ROWS_HALO_Y)
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# Find the SRAMs, one a channel in name order
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != [llength $::env(MACRO_PLAN)] / 2} {
  error "SRAMs: [llength $srams] found, the plan places [expr {[llength $::env(MACRO_PLAN)] / 2}]"
}

# Stack the west SRAMs from the core's south edge, pins turned east toward the logic. Stand the east SRAM
# on the corner blockage with its halo, pins turned west.
set west_y $core_y0
set east_y [expr {$::env(CORNER_BLOCKAGE_HEIGHT) + $halo_y}]
foreach name $srams {edge orientation} $::env(MACRO_PLAN) {
  set master [[$block findInst $name] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {$edge eq "west"} {
    set location [list $core_x0 $west_y]
    set west_y [expr {$west_y + $height + 2 * $halo_y}]
  } else {
    set location [list [expr {$core_x1 - $width}] $east_y]
    set east_y [expr {$east_y + $height + 2 * $halo_y}]
  }
  place_macro -macro_name $name -location $location -orientation $orientation
  puts "SRAMs: $name on the $edge edge at [format {%.3f %.3f} {*}$location], $orientation"
}
