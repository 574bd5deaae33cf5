# Lane outline

source [file join [file dirname [info script]] ../scripts/scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach library [$db getLibs] {
  if {[$library findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$library findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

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

# Add the SRAM column with its halos and the corner blockage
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
set blockage [expr {$::env(CORNER_BLOCKAGE_SIZE) - $margin}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {$cell_area / $utilization + $column_width * $column_height + $blockage * $blockage}]

# Keep the planned aspect, but never shorter than the SRAM column
set core_height [expr {max(sqrt($core_area * $::env(CORE_ASPECT_RATIO)), $column_height)}]
set core_width [expr {$core_area / $core_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset ::env(CORE_UTILIZATION)

puts [format "Outline: cells %.1f um2 with scan flops, SRAM column %.2f x %.2f um, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $column_width $column_height $core_width $core_height $die_width $die_height]
