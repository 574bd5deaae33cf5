# Sampler outline report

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
set margin $::env(CORE_MARGIN)
lassign $::env(DIE_AREA) die_x0 die_y0 die_width die_height
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set needed_height [expr {2 * $lane_height + $channel + 2 * $strip}]
if {$core_height < $needed_height} {
  error [format "Outline: core height %.2f um, two lanes with channel and strips need %.2f um" $core_height $needed_height]
}

# Check what the keep-out's position leaves west and east of the cluster
set cluster_west [expr {$die_width / 3 - $channel / 2 - $lane_width}]
set cluster_east [expr {$die_width / 3 + $channel / 2 + $lane_width}]
set east_after_filter [expr {$die_width - $cluster_east - $::env(FILTER_CHANNEL) - $filter_width}]
if {$cluster_west < 10 || $east_after_filter < 10} {
  error [format "Outline: %.1f um west of the cluster and %.1f um east of the filter, 10 um needed" $cluster_west $east_after_filter]
}
set free_area [expr {$core_width * $core_height - $partition_area - 2 * $::env(KEEPOUT_SIZE) * $channel}]

puts [format "Outline: lane %.3f x %.3f um, filter %.3f x %.3f um, die %.3f x %.3f um, core %.3f x %.3f um" \
  $lane_width $lane_height $filter_width $filter_height $die_width $die_height $core_width $core_height]
puts [format "Outline: west strip %.2f um, %.2f um east of the filter, top cells %.1f um2 with scan flops, %.1f%% of the %.0f um2 left" \
  $cluster_west $east_after_filter $cell_area [expr {100 * $cell_area / $free_area}] $free_area]
