# Spare cell pool

source [file join [file dirname [info script]] spare_mix.tcl]

# The flow sources this hook inside a procedure, so the values that the procedures below share are global
set ::block [ord::get_db_block]
set ::db [ord::get_db]
set ::dbu [$::block getDbUnitsPerMicron]
set block $::block
set dbu $::dbu
set core [$block getCoreArea]

# Find a master by name, or stop
proc spare_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "Spare pool: no master $name"
  }
  return $master
}

# Collect the boxes that no spare may overlap: SRAMs and partitions with their halo, blockages and
# obstructions, which hold the keep-out and the lane's blocked corner
lassign $::env(SPARE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set ::obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Measure the row length of one cluster
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::cluster_width [[spare_master $spare_tie_master] getWidth]
foreach {kind master_name count} $spare_mix {
  set ::cluster_width [expr {$::cluster_width + $count * [[spare_master $master_name] getWidth]}]
}

# Return the free stretches of a row, as pairs of x, after the obstacles over its height are cut out
proc free_stretches {row} {
  set box [$row getBBox]
  set stretches [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $::obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} {
      continue
    }
    set cut {}
    foreach stretch $stretches {
      lassign $stretch a b
      if {$x1 <= $a || $x0 >= $b} {
        lappend cut $stretch
        continue
      }
      if {$x0 > $a} {
        lappend cut [list $a $x0]
      }
      if {$x1 < $b} {
        lappend cut [list $x1 $b]
      }
    }
    set stretches $cut
  }
  return $stretches
}

# Find the row position nearest to a point where a whole cluster fits, on the site grid
set ::row_stretches {}
foreach row [$block getRows] {
  lappend ::row_stretches [list $row [free_stretches $row]]
}
proc nearest_position {x y} {
  set best {}
  set best_distance -1
  foreach entry $::row_stretches {
    lassign $entry row stretches
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach stretch $stretches {
      lassign $stretch a b
      if {$b - $a < $::cluster_width} {
        continue
      }
      set left [expr {min(max($x - $::cluster_width / 2, $a), $b - $::cluster_width)}]
      set left [expr {[$box xMin] + (($left - [$box xMin] + $::site_width - 1) / $::site_width) * $::site_width}]
      if {$left + $::cluster_width > $b} {
        continue
      }
      set distance [expr {abs($left + $::cluster_width / 2 - $x) + abs($row_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best [list $row $left]
      }
    }
  }
  if {$best eq ""} {
    error "Spare pool: no free row position near ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}]) um"
  }
  return $best
}

# Return the scan inputs and ports that a net reaches through buffers and inverters
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      lappend loads $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match "SDFH*" $master_name]} {
      lappend loads $iterm
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        set loads [concat $loads [scan_loads [$output getNet]]]
      }
    }
  }
  return $loads
}

# Trace the chains named for spare flops into links from one flop to the next on its chain
proc chain_links {chains} {
  set links {}
  foreach chain $chains {
    set port [$::block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      error "Spare pool: no port scan_in\[$chain\]"
    }
    set net [$port getNet]
    set previous ""
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        error "Spare pool: chain $chain branches or stops at net [$net getName]"
      }
      set load [lindex $loads 0]
      if {[$load getName] eq "scan_out\[$chain\]"} {
        break
      }
      set next [$load getInst]
      if {$previous ne "" && ![is_synchronizer_first_stage [$previous getName]] \
          && ![is_synchronizer_first_stage [$next getName]]} {
        lappend links [list $previous $next]
      }
      set previous $next
      set net [[$next findITerm QN] getNet]
    }
  }
  return $links
}
source [file join [file dirname [info script]] scan_cells.tcl]

# Take each clock from its port, ahead of the tree, with the chains that it shifts. A spare flop joins the
# nearest chain and takes that chain's clock, so that no chain mixes clocks.
set links {}
foreach group $::env(SPARE_CHAINS) {
  lassign [split $group :] port_name chains
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "Spare pool: no clock net on port $port_name"
  }
  foreach link [chain_links [split $chains ,]] {
    lappend links [concat $link [list [$port getNet]]]
  }
}

# Lay the grid over the core, drop a point that lands near a cluster already placed, and build each cluster
lassign $::env(SPARE_GRID) columns rows
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($rows)}]
set minimum_spacing [expr {min($pitch_x, $pitch_y) / 2}]
set placed_clusters {}
set counts [dict create]
for {set row_index 0} {$row_index < $rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row_index + 0.5) * $pitch_y)}]
    lassign [nearest_position $x $y] row left
    set row_box [$row getBBox]
    set centre_x [expr {$left + $::cluster_width / 2}]
    set centre_y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
    set crowded 0
    foreach other $placed_clusters {
      if {abs([lindex $other 0] - $centre_x) + abs([lindex $other 1] - $centre_y) < $minimum_spacing} {
        set crowded 1
      }
    }
    if {$crowded} {
      puts [format "Spare pool: grid point (%.2f, %.2f) um dropped, a cluster stands within %.2f um" \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$minimum_spacing / double($dbu)}]]
      continue
    }
    set cluster [format "spare_%02d" [llength $placed_clusters]]
    lappend placed_clusters [list $centre_x $centre_y]

    # Tie cell and its net, which every spare input of the cluster shares
    set tie [odb::dbInst_create $block [spare_master $spare_tie_master] ${cluster}_tielo]
    set tie_net [odb::dbNet_create $block ${cluster}_tie_low]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]

    foreach {kind master_name count} $spare_mix {
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [spare_master $master_name] ${cluster}_${kind}_$index]
        lappend cells $inst
        dict incr counts $kind
        if {$kind eq "flop"} {
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        $inst setDoNotTouch 1
      }
    }

    # Splice the flop into the chain link nearest to the cluster, with D tied and the clock ahead of the tree
    set flop [$block findInst ${cluster}_flop_0]
    set nearest -1
    set nearest_distance -1
    for {set index 0} {$index < [llength $links]} {incr index} {
      lassign [[lindex [lindex $links $index] 0] getLocation] link_x link_y
      set distance [expr {abs($link_x - $centre_x) + abs($link_y - $centre_y)}]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
    if {$nearest < 0} {
      error "Spare pool: no chain link left for $cluster"
    }
    lassign [lindex $links $nearest] from to clock_net
    set links [lreplace $links $nearest $nearest]
    set scan_net [[$from findITerm QN] getNet]
    set flop_net [odb::dbNet_create $block ${cluster}_flop_scan]
    [$flop findITerm SI] connect $scan_net
    [$to findITerm SI] disconnect
    [$flop findITerm QN] connect $flop_net
    [$to findITerm SI] connect $flop_net
    [$flop findITerm D] connect $tie_net
    [$flop findITerm SE] connect [[$from findITerm SE] getNet]
    [$flop findITerm CLK] connect $clock_net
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
    puts [format "Spare pool: %s at (%.2f, %.2f) um, flop on %s between %s and %s" $cluster \
      [expr {$left / double($dbu)}] [expr {[$row_box yMin] / double($dbu)}] [$clock_net getName] [$from getName] [$to getName]]
  }
}

# Connect the supplies of the new cells
global_connect

set summary {}
dict for {kind count} $counts {
  lappend summary "$count $kind"
}
puts "Spare pool: [llength $placed_clusters] clusters, [join $summary {, }], [llength $placed_clusters] tielo"
