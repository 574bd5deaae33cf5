# Compact sampler floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Centre the thermal monitor's keep-out at a third of the width and half the height, on the site grid
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set center_x [expr {round($die_width / 3 / $site_width) * $site_width}]
set center_y [expr {round($die_height / 2 / $row_height) * $row_height}]
set half [expr {$::env(KEEPOUT_SIZE) / 2.0}]
set keepout [list [expr {$center_x - $half}] [expr {$center_y - $half}] [expr {$center_x + $half}] [expr {$center_y + $half}]]

# Place the lane cluster against the west strip, so that the keep-out falls inside the blocked corners of
# lanes 0 and 2, each lane turned so that its blocked corner faces the midline
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set lane [$db findMaster lane]
set lane_width [microns [$lane getWidth]]
set lane_height [microns [$lane getHeight]]
set gap [expr {$::env(LANE_CHANNEL) / 2.0}]
set west_x [expr {$core_x0 + ceil($::env(WEST_STRIP) / $site_width) * $site_width}]
set east_x [expr {$west_x + $lane_width + $::env(LANE_CHANNEL)}]
set north_y [expr {$center_y + $gap}]
set south_y [expr {$center_y - $gap - $lane_height}]
place_macro -macro_name u_lane0 -location [list $west_x $north_y] -orientation R0
place_macro -macro_name u_lane1 -location [list $east_x $north_y] -orientation MY
place_macro -macro_name u_lane2 -location [list $west_x $south_y] -orientation MX
place_macro -macro_name u_lane3 -location [list $east_x $south_y] -orientation R180

# Place the filter on the midline, its east edge one halo inside the core
set filter [$db findMaster filter]
set filter_width [microns [$filter getWidth]]
set filter_height [microns [$filter getHeight]]
set filter_x [expr {$core_x0 + floor(($core_x1 - $::env(FILTER_HALO) - $filter_width - $core_x0) / $site_width) * $site_width}]
set filter_y [expr {$center_y - $filter_height / 2}]
place_macro -macro_name u_filter -location [list $filter_x $filter_y] -orientation R0

foreach name {u_lane0 u_lane1 u_lane2 u_lane3 u_filter} {
  [$block findInst $name] setPlacementStatus FIRM
  puts "Floorplan: $name at [box_of $name]"
}
lassign [box_of u_lane0] lane0_x0 lane0_y0 lane0_x1 lane0_y1
lassign [box_of u_lane1] lane1_x0 lane1_y0 lane1_x1 lane1_y1
lassign [box_of u_lane2] lane2_x0 lane2_y0 lane2_x1 lane2_y1
lassign [box_of u_filter] filter_x0 filter_y0 filter_x1 filter_y1
puts [format "Floorplan: channels %.3f um between the columns, %.3f um between the rows, %.3f um to the filter" \
  [expr {$lane1_x0 - $lane0_x1}] [expr {$lane0_y0 - $lane2_y1}] [expr {$filter_x0 - $lane1_x1}]]
set filter_channel [expr {$filter_x0 - $lane1_x1}]
if {$filter_channel > 12 || $filter_channel < $::env(LANE_CHANNEL)} {
  error [format "Floorplan: the filter channel of %.3f um is outside %s to 12 um" $filter_channel $::env(LANE_CHANNEL)]
}

# Cut the rows out of the filter channel beside the filter, which are too short for well taps. A placement
# blockage there left the tap step's end caps under it. The partition clock chains pass the channel with a
# buffer north and south of the filter.
set channel_x0 [expr {round($lane1_x1 * $dbu)}]
set channel_x1 [expr {round($filter_x0 * $dbu)}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round($filter_y0 * $dbu) || [$box yMin] >= round($filter_y1 * $dbu)
      || [$box xMin] >= $channel_x0 || [$box xMax] <= $channel_x1} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set end_x [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($channel_x0 - $origin_x) / $spacing}]
  odb::dbRow_create $block ${name}_west $row_site $origin_x $origin_y $orient HORIZONTAL $west_sites $spacing
  set east_x [expr {$origin_x + (($channel_x1 - $origin_x + $spacing - 1) / $spacing) * $spacing}]
  set east_sites [expr {($end_x - $east_x) / $spacing}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $east_x $origin_y $orient HORIZONTAL $east_sites $spacing
  }
  incr cut
}
puts "Floorplan: $cut rows cut out of the filter channel"

# Check that the keep-out lies inside the blocked corners of lanes 0 and 2 with its margin
set blocked_x0 [expr {$lane0_x1 - $::env(LANE_CORNER_WIDTH)}]
set blocked_y0 [expr {$lane0_y0}]
set blocked_y1 [expr {$lane0_y0 + $::env(LANE_CORNER_HEIGHT)}]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set margin $::env(KEEPOUT_MARGIN)
if {$keepout_x0 - $blocked_x0 < $margin - 0.001 || $keepout_x1 > $lane0_x1 || $blocked_y1 - $keepout_y1 < $margin - 0.001} {
  error [format "Floorplan: the keep-out %s is not inside the blocked corner from x %.3f um with %s um of margin" $keepout $blocked_x0 $margin]
}
puts [format "Floorplan: keep-out %.3f um inside the blocked corner's west edge and %.3f um below its north edge" \
  [expr {$keepout_x0 - $blocked_x0}] [expr {$blocked_y1 - $keepout_y1}]]

# Keep cells out of the keep-out, and signal and supply wires on M1 to M6. The cut layers up to V6 are
# blocked too, since the grid's vias onto the lanes' M6 pins would otherwise land inside it.
create_blockage -region $keepout
lassign $keepout x0 y0 x1 y1
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
puts [format "Floorplan: keep-out %.3f %.3f %.3f %.3f" {*}$keepout]

# Spread the named ports evenly along a stretch of one edge, on the layer's tracks
proc place_pin_row {names edge layer from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {north south}} {
    set lines [$tracks getGridX]
  } else {
    set lines [$tracks getGridY]
  }
  set origin [lindex $lines 0]
  set pitch [expr {[lindex $lines 1] - $origin}]
  set step [expr {($to - $from) / double([llength $names])}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    set track [expr {round(($position * $dbu - $origin) / $pitch) * $pitch + $origin}]
    set along [expr {$track / double($dbu)}]
    switch $edge {
      north {set location [list $along [expr {[$die yMax] / double($dbu)}]]}
      south {set location [list $along [expr {[$die yMin] / double($dbu)}]]}
      west {set location [list [expr {[$die xMin] / double($dbu)}] $along]}
      east {set location [list [expr {[$die xMax] / double($dbu)}] $along]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bits {bus from to} {
  set names {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

proc interleave {first second} {
  set names {}
  foreach a $first b $second {
    lappend names $a $b
  }
  return $names
}

# Put texels 0 and 2 above lane 0 and texels 1 and 3 above lane 1, so that the input register sits in the
# north strip above its lanes and the texels of lanes 2 and 3 go straight down across the cluster on M7
place_pin_row [interleave [bits tex_data 0 47] [bits tex_data 96 143]] north M5 $lane0_x0 $lane0_x1
place_pin_row [interleave [bits tex_data 48 95] [bits tex_data 144 191]] north M5 $lane1_x0 $lane1_x1

# Put fractions, tag, format and the handshake east of the cluster, toward the weight delay line
set quad_pins [concat tex_valid tex_ready [bits tex_data 192 219]]
set quad_end [expr {$filter_x0 + ($filter_x1 - $filter_x0) * 0.3}]
place_pin_row $quad_pins north M5 $lane1_x1 $quad_end

# Put the core clock and reset north, east of the cluster
place_pin_row {clk rst_n} north M5 $quad_end [expr {$quad_end + 2}]

# Put the pixel link under the filter's pixel pins, below the skid buffer
set pixel_pins [concat pix_valid pix_ready [bits pix_data 0 71]]
place_pin_row $pixel_pins south M5 [expr {$filter_x0 + ($filter_x1 - $filter_x0) * 0.6}] $filter_x1

# Put the register port, configuration clock and reset in the middle of the west edge, scan above and below
set register_pins [concat cfg_clk cfg_rst_n reg_req reg_ack reg_write [bits reg_addr 0 7] \
  [interleave [bits reg_wdata 0 31] [bits reg_rdata 0 31]]]
place_pin_row $register_pins west M4 [expr {$center_y - 20}] [expr {$center_y + 20}]
set north_scan [concat scan_en test_mode [interleave [bits scan_in 0 7] [bits scan_out 0 7]] \
  [interleave [bits scan_in 16 22] [bits scan_out 16 22]]]
place_pin_row $north_scan west M4 [expr {$center_y + 24}] [expr {$die_height - 4}]
place_pin_row [interleave [bits scan_in 8 15] [bits scan_out 8 15]] west M4 4 [expr {$center_y - 24}]
