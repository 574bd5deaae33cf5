# Filter floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}

# Spread the named ports evenly along a stretch of the north or south edge, on M5 tracks
proc place_pin_row {names edge from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set lines [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
  set origin [lindex $lines 0]
  set pitch [expr {[lindex $lines 1] - $origin}]
  set y [expr {($edge eq "north" ? [$die yMax] : [$die yMin]) / double($dbu)}]
  set step [expr {($to - $from) / double([llength $names])}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    set x [expr {(round(($position * $dbu - $origin) / $pitch) * $pitch + $origin) / double($dbu)}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Take clock, control, weights and tag at the north-west, under the weight delay line, and the scan ports
# beside them, the nearest point to the top's scan ports on its west edge
set control_end [expr {$width * 0.3}]
set control_pins [concat scan_en [port_names {scan_in[*]}] [port_names {scan_out[*]}] clk rst_n advance weight_valid \
  [port_names {weight_u[*]}] [port_names {weight_v[*]}] [port_names {tag_data[*]}]]
place_pin_row $control_pins north 0.5 $control_end

# Take the results of lanes 0 and 1 on the rest of the north edge
set north_results [concat [port_names {linear0_data[*]}] [port_names {linear1_data[*]}]]
place_pin_row $north_results north $control_end [expr {$width - 0.5}]

# Take the results of lanes 2 and 3 on the west part of the south edge
set pixel_start [expr {$width * 0.6}]
set south_results [concat [port_names {linear2_data[*]}] [port_names {linear3_data[*]}]]
place_pin_row $south_results south 0.5 $pixel_start

# Send the pixel out of the east part of the south edge, straight down to the skid buffer
set pixel_pins [concat pixel_valid [port_names {pixel_data[*]}]]
place_pin_row $pixel_pins south $pixel_start [expr {$width - 0.5}]

# Swap the flops for scan flops
source [file join [file dirname [info script]] ../scripts/scan_swap.tcl]
