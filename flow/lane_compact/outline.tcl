# Compact lane outline report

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

# Check that the west column and the east SRAM above the corner blockage fit the core height
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set margin $::env(CORE_MARGIN)
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set macro_area 0.0
set column_height(west) 0.0
set column_height(east) [expr {$::env(CORNER_BLOCKAGE_HEIGHT) - $margin}]
foreach master $macros {edge orientation} $::env(MACRO_PLAN) {
  set width [expr {[$master getWidth] / double($dbu) + $halo_x}]
  set height [expr {[$master getHeight] / double($dbu) + 2 * $halo_y}]
  set macro_area [expr {$macro_area + $width * $height}]
  set column_height($edge) [expr {$column_height($edge) + $height}]
}
foreach edge {west east} {
  if {$core_height < $column_height($edge)} {
    error [format "Outline: core height %.2f um is below the %s column's %.2f um" $core_height $edge $column_height($edge)]
  }
}

# Report the utilization that the fixed outline gives, net of the SRAMs and the corner blockage
set blockage [expr {($::env(CORNER_BLOCKAGE_WIDTH) - $margin) * ($::env(CORNER_BLOCKAGE_HEIGHT) - $margin)}]
set free_area [expr {$core_width * $core_height - $macro_area - $blockage}]
puts [format "Outline: fixed die %s, core %.3f x %.3f um, SRAM columns %.2f um west and %.2f um east" \
  $::env(DIE_AREA) $core_width $core_height $column_height(west) $column_height(east)]
puts [format "Outline: cells %.1f um2 with scan flops, %.1f%% of the %.0f um2 free, target %s%%" \
  $cell_area [expr {100 * $cell_area / $free_area}] $free_area $::env(UTILIZATION_TARGET)]
