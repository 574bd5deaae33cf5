# Compact lane floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Block the south-east corner, where the thermal keep-out falls into the lane. The blockage runs to the east
# edge, so that no row too short for a well tap is left beside it.
set corner_x0 [expr {[$die xMax] - round($::env(CORNER_BLOCKAGE_WIDTH) * $dbu)}]
set corner_y1 [expr {[$die yMin] + round($::env(CORNER_BLOCKAGE_HEIGHT) * $dbu)}]
create_blockage -region [list [expr {$corner_x0 / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {$corner_y1 / double($dbu)}]]
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $corner_x0 [$die yMin] [$die xMax] $corner_y1
}

# Cut the rows short of the corner
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $corner_y1 || [$box xMax] <= $corner_x0} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($corner_x0 - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
  }
}

# Place the pins on the north edge, west to east along the data flow
set pin_groups {
  {scan_en scan_in* scan_out*}
  {config_status* config_read_data* config_valid config_command* config_select* config_address* config_data*}
  {rst_n advance texel_valid texel_format* texel_data*}
  {clk}
  {result_data*}
}
set pins {}
set group_ends {}
foreach group $pin_groups {
  foreach pattern $group {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
    lappend pins {*}[lsort -dictionary $names]
  }
  lappend group_ends [llength $pins]
}
set layer [$tech findLayer $::env(PIN_LAYER)]
set pitch [expr {[$layer getPitchX] / double($dbu)}]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set gap_pitches 8
set slots [expr {[llength $pins] + $gap_pitches * ([llength $pin_groups] - 1)}]
set step [expr {floor(($die_width - 4.0) / $slots / $pitch) * $pitch}]
set x [expr {$die_x0 + 2.0}]
set index 0
foreach name $pins {
  place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x $die_top] -force_to_die_boundary
  incr index
  set x [expr {$x + $step}]
  if {$index in $group_ends} {
    set x [expr {$x + $gap_pitches * $step}]
  }
}
puts "Pins: [llength $pins] on the north edge, [format %.3f $step] um apart"

# Swap the flops for scan flops
source [file join [file dirname [info script]] ../scripts/scan_swap.tcl]
