# Lane outline report

source [file join [file dirname [info script]] ../scripts/scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum the standard cells, each flop at the size of its scan twin
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $master
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Report the utilization that the fixed outline gives, net of the SRAM column and the corner blockage
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set margin $::env(CORE_MARGIN)
set column_width 0.0
set column_height 0.0
foreach master $macros {
  set width [expr {[$master getWidth] / double($dbu) + $halo_x}]
  set column_width [expr {max($column_width, $width)}]
  set column_height [expr {$column_height + [$master getHeight] / double($dbu) + 2 * $halo_y}]
}
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
if {$core_height < $column_height} {
  error [format "Outline: core height %.2f um is below the SRAM column's %.2f um" $core_height $column_height]
}
set blockage [expr {$::env(CORNER_BLOCKAGE_SIZE) - $margin}]
set free_area [expr {$core_width * $core_height - $column_width * $column_height - $blockage * $blockage}]

puts [format "Outline: fixed die %s, core %.3f x %.3f um, SRAM column %.2f x %.2f um" \
  $::env(DIE_AREA) $core_width $core_height $column_width $column_height]
puts [format "Outline: cells %.1f um2 with scan flops, %.1f%% of the %.0f um2 free, target %s%%" \
  $cell_area [expr {100 * $cell_area / $free_area}] $free_area $::env(UTILIZATION_TARGET)]
