# Spare cells of the 1.2 GHz top

# Lay the compact top's grid of clusters
source [file join [file dirname [info script]] .. scripts spare_pool.tcl]

# Add spare flops on the configuration clock in the west strip, where no grid cluster finds a link of its chain
set config_clock [[$block findBTerm cfg_clk] getNet]
set config_links [chain_links [list $::env(CONFIG_SCAN_CHAIN)]]
if {[llength $config_links] < $::env(SPARE_CONFIG_FLOPS)} {
  error "Spare pool: chain $::env(CONFIG_SCAN_CHAIN) has [llength $config_links] links for $::env(SPARE_CONFIG_FLOPS) flops"
}

# Centre the cells on the chain's flops
set sum_x 0
set sum_y 0
foreach link $config_links {
  lassign [[lindex $link 0] getLocation] link_x link_y
  set sum_x [expr {$sum_x + $link_x}]
  set sum_y [expr {$sum_y + $link_y}]
}
set centre_x [expr {round($sum_x / double([llength $config_links]))}]
set centre_y [expr {round($sum_y / double([llength $config_links]))}]
lassign [nearest_position $centre_x $centre_y] row left
set row_box [$row getBBox]

# Tie cell and flops, each flop spliced into the link nearest to the row position, with D tied
set tie [odb::dbInst_create $block [spare_master $spare_tie_master] spare_cfg_tielo]
set tie_net [odb::dbNet_create $block spare_cfg_tie_low]
[$tie findITerm L] connect $tie_net
set cells [list $tie]
for {set index 0} {$index < $::env(SPARE_CONFIG_FLOPS)} {incr index} {
  set flop [odb::dbInst_create $block [spare_master SDFHx1_ASAP7_75t_L] spare_cfg_flop_$index]
  lappend cells $flop
  set nearest -1
  set nearest_distance -1
  for {set link_index 0} {$link_index < [llength $config_links]} {incr link_index} {
    lassign [[lindex [lindex $config_links $link_index] 0] getLocation] link_x link_y
    set distance [expr {abs($link_x - $left) + abs($link_y - [$row_box yMin])}]
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest $link_index
      set nearest_distance $distance
    }
  }
  lassign [lindex $config_links $nearest] from to
  set config_links [lreplace $config_links $nearest $nearest]
  set flop_net [odb::dbNet_create $block spare_cfg_flop_${index}_scan]
  [$flop findITerm SI] connect [[$from findITerm QN] getNet]
  [$to findITerm SI] disconnect
  [$flop findITerm QN] connect $flop_net
  [$to findITerm SI] connect $flop_net
  [$flop findITerm D] connect $tie_net
  [$flop findITerm SE] connect [[$from findITerm SE] getNet]
  [$flop findITerm CLK] connect $config_clock
  puts "Spare pool: spare_cfg_flop_$index on [$config_clock getName] between [$from getName] and [$to getName]"
}
$tie setDoNotTouch 1
$tie_net setDoNotTouch 1

# Lay the cells side by side in the row, for detailed placement to legalize
set cell_x $left
foreach inst $cells {
  $inst setOrient [$row getOrient]
  $inst setLocation $cell_x [$row_box yMin]
  $inst setPlacementStatus PLACED
  set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
}
global_connect
puts [format "Spare pool: %d flops on %s at (%.2f, %.2f) um" $::env(SPARE_CONFIG_FLOPS) [$config_clock getName] \
  [expr {$left / double($dbu)}] [expr {[$row_box yMin] / double($dbu)}]]
