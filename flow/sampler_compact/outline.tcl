# Compact sampler outline report

source [file join [file dirname [info script]] ../scripts/scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the partitions' sizes from their views
set lane [$db findMaster lane]
set filter [$db findMaster filter]
set lane_width [expr {[$lane getWidth] / double($dbu)}]
set lane_height [expr {[$lane getHeight] / double($dbu)}]
set filter_width [expr {[$filter getWidth] / double($dbu)}]
set filter_height [expr {[$filter getHeight] / double($dbu)}]

# Sum the top's own cells, each flop at the size of its scan twin
set cell_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set partition_area [expr {$partition_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Check that two lanes, their channel and the north and south strips fit the fixed height
set channel $::env(LANE_CHANNEL)
set strip $::env(STRIP_HEIGHT)
lassign $::env(DIE_AREA) die_x0 die_y0 die_width die_height
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set needed_height [expr {2 * $lane_height + $channel + 2 * $strip}]
if {$core_height < $needed_height} {
  error [format "Outline: core height %.2f um, two lanes with channel and strips need %.2f um" $core_height $needed_height]
}

# Check that the west strip, the cluster, the filter and its halo fit the width with a channel of 12 um at most
set needed_width [expr {$::env(WEST_STRIP) + 2 * $lane_width + $channel + $filter_width + $::env(FILTER_HALO)}]
set filter_channel [expr {$core_width - $needed_width}]
if {$filter_channel < 0 || $filter_channel > 12} {
  error [format "Outline: the core width %.2f um leaves a filter channel of %.2f um" $core_width $filter_channel]
}
set free_area [expr {$core_width * $core_height - $partition_area - 2 * $::env(KEEPOUT_SIZE) * $channel}]

puts [format "Outline: lane %.3f x %.3f um, filter %.3f x %.3f um, die %.3f x %.3f um, core %.3f x %.3f um" \
  $lane_width $lane_height $filter_width $filter_height $die_width $die_height $core_width $core_height]
puts [format "Outline: filter channel up to %.2f um, top cells %.1f um2 with scan flops, %.1f%% of the %.0f um2 left" \
  $filter_channel $cell_area [expr {100 * $cell_area / $free_area}] $free_area]
