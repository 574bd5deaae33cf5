# Size and keep-out targets

read_db $::env(TARGET_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
set failures 0
puts "Targets of $level in $::env(TARGET_ODB)"

proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc overlap {a_x0 a_y0 a_x1 a_y1 b_x0 b_y0 b_x1 b_y1} {
  expr {$a_x0 < $b_x1 && $b_x0 < $a_x1 && $a_y0 < $b_y1 && $b_y0 < $a_y1}
}

# Report every cell, pin, supply shape and signal wire on M1 to M6 that reaches into a box
proc check_clear {x0 y0 x1 y1 where} {
  global block tech
  set top_level [[$tech findLayer M6] getRoutingLevel]
  set found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[overlap $x0 $y0 $x1 $y1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      fail "cell [$inst getName] lies in $where"
      incr found
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] <= $top_level
            && [overlap $x0 $y0 $x1 $y1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          fail "pin [$bterm getName] on [$layer getName] lies in $where"
          incr found
        }
      }
    }
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getBottomLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {[$layer getRoutingLevel] <= $top_level
            && [overlap $x0 $y0 $x1 $y1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          fail "supply shape of [$net getName] on [$layer getName] lies in $where"
          incr found
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] <= $top_level
          && [overlap $x0 $y0 $x1 $y1 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        fail "wire of [$net getName] on [$layer getName] lies in $where"
        incr found
        break
      }
    }
  }
  return $found
}

# Count the threshold voltages of the standard cells, leaving out taps, fillers and decaps, which
# carry no logic and come in one flavour
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set counts [dict create R 0 L 0 SL 0]
set areas [dict create R 0.0 L 0.0 SL 0.0]
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in $physical_types} {
    incr left_out
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour] || ![dict exists $counts $flavour]} {
    fail "cell [$inst getName] of [$master getName] has no known threshold voltage"
    continue
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set area [expr {[dict get $areas R] + [dict get $areas L] + [dict get $areas SL]}]
if {$cells == 0} {
  fail "no standard cells"
} else {
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  foreach flavour {R L SL} {
    puts [format "Cells %-2s %6d  %5.1f%% of cells  %5.1f%% of area" $flavour [dict get $counts $flavour] \
      [expr {100.0 * [dict get $counts $flavour] / $cells}] [expr {100.0 * [dict get $areas $flavour] / $area}]]
  }
  puts [format "Check: SLVT %.1f%% of %d standard cells (%d taps, fillers and decaps left out), limit %s%%" \
    $share $cells $left_out $::env(SLVT_LIMIT)]
  if {$share > $::env(SLVT_LIMIT)} {
    fail [format "SLVT is %.1f%% of the cells of %s, over %s%%" $share $level $::env(SLVT_LIMIT)]
  }
}

# Find the keep-out from the specification, centred at a third of the width and half the height
if {[info exists ::env(KEEPOUT_SIZE)]} {
  set die [$block getDieArea]
  set half [expr {round($::env(KEEPOUT_SIZE) * $dbu / 2.0)}]
  set center_x [expr {[$die xMin] + round([$die dx] / 3.0)}]
  set center_y [expr {[$die yMin] + round([$die dy] / 2.0)}]
  set keepout [list [expr {$center_x - $half}] [expr {$center_y - $half}] [expr {$center_x + $half}] [expr {$center_y + $half}]]
  puts [format "Check: keep-out %.3f %.3f %.3f %.3f clear of cells and of shapes on M1 to M6" \
    {*}[lmap value $keepout {microns $value}]]
  check_clear {*}$keepout "the keep-out"

  # Map the keep-out into each partition that reaches into it, for the partition's own check
  set images [open $::env(KEEPOUT_IMAGES) w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign $keepout k_x0 k_y0 k_x1 k_y1
    if {![overlap $k_x0 $k_y0 $k_x1 $k_y1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      continue
    }
    set x0 [expr {max($k_x0, [$box xMin])}]
    set y0 [expr {max($k_y0, [$box yMin])}]
    set x1 [expr {min($k_x1, [$box xMax])}]
    set y1 [expr {min($k_y1, [$box yMax])}]
    switch [$inst getOrient] {
      R0 {set local [list [expr {$x0 - [$box xMin]}] [expr {$y0 - [$box yMin]}] [expr {$x1 - [$box xMin]}] [expr {$y1 - [$box yMin]}]]}
      MY {set local [list [expr {[$box xMax] - $x1}] [expr {$y0 - [$box yMin]}] [expr {[$box xMax] - $x0}] [expr {$y1 - [$box yMin]}]]}
      MX {set local [list [expr {$x0 - [$box xMin]}] [expr {[$box yMax] - $y1}] [expr {$x1 - [$box xMin]}] [expr {[$box yMax] - $y0}]]}
      R180 {set local [list [expr {[$box xMax] - $x1}] [expr {[$box yMax] - $y1}] [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]}
      default {
        fail "[$inst getName] is turned [$inst getOrient], which this check does not map"
        continue
      }
    }
    set local [lmap value $local {microns $value}]
    puts [format "Keep-out reaches %s (%s, %s) at %.3f %.3f %.3f %.3f of its own frame" [$inst getName] \
      [$master getName] [$inst getOrient] {*}$local]
    puts $images "[$master getName] [$inst getName] $local"
  }
  close $images
}

# Check the filter's orientation, the lanes' being in the floorplan check
if {[info exists ::env(FILTER_ORIENTATION)]} {
  set filter [$block findInst u_filter]
  if {$filter eq "NULL"} {
    fail "no instance u_filter"
  } else {
    puts "Check: u_filter turned [$filter getOrient], planned $::env(FILTER_ORIENTATION)"
    if {[$filter getOrient] ne $::env(FILTER_ORIENTATION)} {
      fail "u_filter is turned [$filter getOrient], not $::env(FILTER_ORIENTATION)"
    }
  }
}

# Check the partition's own shapes where the top's keep-out covers it
if {[info exists ::env(KEEPOUT_IMAGES)] && ![info exists ::env(KEEPOUT_SIZE)]} {
  set images [open $::env(KEEPOUT_IMAGES)]
  set covered 0
  foreach line [split [read $images] "\n"] {
    if {[llength $line] != 6 || [lindex $line 0] ne $level} {
      continue
    }
    lassign $line master instance x0 y0 x1 y1
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    set found [check_clear {*}$box "the keep-out at $instance"]
    puts [format "Check: keep-out at %s, %.3f %.3f %.3f %.3f of %s, %d shapes" $instance $x0 $y0 $x1 $y1 $level $found]
    incr covered
  }
  close $images
  if {$covered == 0} {
    puts "Check: no instance of $level reaches the keep-out"
  }
}

if {$failures > 0} {
  puts "Targets of $level: $failures failed"
  exit 1
}
puts "Targets of $level: passed"
