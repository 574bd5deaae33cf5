# Filter outline report

source [file join [file dirname [info script]] ../scripts/scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum the cells, each flop at the size of its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Report the utilization that the fixed outline gives
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set core_area [expr {$core_width * $core_height}]

puts [format "Outline: fixed die %s, core %.3f x %.3f um" $::env(DIE_AREA) $core_width $core_height]
puts [format "Outline: cells %.1f um2 with scan flops, %.1f%% of the %.0f um2 core, target %s%%" \
  $cell_area [expr {100 * $cell_area / $core_area}] $core_area $::env(UTILIZATION_TARGET)]
