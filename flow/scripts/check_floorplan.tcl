# Floorplan and scan check

source $::env(CHECK_SETTINGS)
foreach lef $::env(CHECK_LEF) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc overlap {a_x0 a_y0 a_x1 a_y1 b_x0 b_y0 b_x1 b_y1} {
  expr {$a_x0 < $b_x1 && $b_x0 < $a_x1 && $a_y0 < $b_y1 && $b_y0 < $a_y1}
}

# Routing layer limit
set top_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
puts "Check: routing layers up to $::env(MAX_ROUTING_LAYER)"
if {$::env(MAX_ROUTING_LAYER) ne "M6"} {
  fail "the routing layer limit is $::env(MAX_ROUTING_LAYER), not M6"
}
set top_level [$top_layer getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

# Corner blockage in the south-east corner, square unless its width and height are given
if {[info exists ::env(CORNER_BLOCKAGE_SIZE)]} {
  set ::env(CORNER_BLOCKAGE_WIDTH) $::env(CORNER_BLOCKAGE_SIZE)
  set ::env(CORNER_BLOCKAGE_HEIGHT) $::env(CORNER_BLOCKAGE_SIZE)
}
set corner_width [expr {round($::env(CORNER_BLOCKAGE_WIDTH) * $dbu)}]
set corner_height [expr {round($::env(CORNER_BLOCKAGE_HEIGHT) * $dbu)}]
set corner [list [expr {[$die xMax] - $corner_width}] [$die yMin] [$die xMax] [expr {[$die yMin] + $corner_height}]]
puts "Check: corner blockage $::env(CORNER_BLOCKAGE_WIDTH) x $::env(CORNER_BLOCKAGE_HEIGHT) um, nothing placed or drawn on M1 to M6"
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= [lindex $corner 0] && [$box yMax] >= [lindex $corner 3] && [$box xMax] >= [lindex $corner 2] && [$box yMin] <= [lindex $corner 1]} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  fail "no placement blockage covers the corner"
}
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] <= [lindex $corner 0] && [$box yMax] >= [lindex $corner 3]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no routing blockage covers the corner on $layer_name"
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[overlap {*}$corner [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    fail "instance [$inst getName] lies in the corner blockage"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] <= $top_level \
          && [overlap {*}$corner [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        fail "supply wire of [$net getName] on [[$box getTechLayer] getName] lies in the corner blockage"
      }
    }
  }
}

# Pins on the outer horizontal edge
puts "Check: every pin on the $::env(PIN_EDGE) edge"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set on_edge [expr {$::env(PIN_EDGE) eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
      if {!$on_edge} {
        fail "pin [$bterm getName] is not on the $::env(PIN_EDGE) edge"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] is above $::env(MAX_ROUTING_LAYER)"
      }
    }
  }
}

# SRAMs on their planned edges of the core, pins toward the logic. Without a plan every SRAM stands on the
# west edge in the one orientation given.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[info exists ::env(MACRO_PLAN)]} {
  set plan $::env(MACRO_PLAN)
} else {
  set plan {}
  foreach name $srams {
    lappend plan west $::env(MACRO_ORIENTATION)
  }
}
puts "Check: SRAMs placed as planned, $plan"
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set margin [expr {round($::env(CORE_MARGIN) * $dbu)}]
set macro_area 0.0
if {[llength $srams] == 0} {
  fail "no SRAM found"
} elseif {2 * [llength $srams] != [llength $plan]} {
  fail "[llength $srams] SRAMs found, [expr {[llength $plan] / 2}] planned"
}
foreach name $srams {edge orientation} $plan {
  if {$name eq ""} {
    break
  }
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    fail "SRAM $name is turned [$inst getOrient], not $orientation"
  }
  if {$edge eq "west"} {
    set off_edge [expr {abs([$box xMin] - [$die xMin] - $margin)}]
  } else {
    set off_edge [expr {abs([$die xMax] - $margin - [$box xMax])}]
  }
  if {$off_edge > $dbu / 10} {
    fail "SRAM $name is not on the $edge edge of the core"
  }
  if {[overlap {*}$corner [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    fail "SRAM $name lies in the corner blockage"
  }
  set macro_area [expr {$macro_area + ([$box getDX] + $halo_x) * double([$box getDY] + 2 * $halo_y) / ($dbu * $dbu)}]
}

# Utilization of the free core area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
}
set corner_in_core [expr {($::env(CORNER_BLOCKAGE_WIDTH) - $::env(CORE_MARGIN)) * ($::env(CORNER_BLOCKAGE_HEIGHT) - $::env(CORE_MARGIN))}]
set core_width [expr {[$die dx] / double($dbu) - 2 * $::env(CORE_MARGIN)}]
set core_height [expr {[$die dy] / double($dbu) - 2 * $::env(CORE_MARGIN)}]
set free_area [expr {$core_width * $core_height - $macro_area - $corner_in_core}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set tolerance 5.0
puts [format "Check: utilization %.1f%% of %.0f um2, target %s%% within %.0f points" $utilization $free_area $::env(UTILIZATION_TARGET) $tolerance]
if {abs($utilization - $::env(UTILIZATION_TARGET)) > $tolerance} {
  fail [format "utilization %.1f%% is off the target %s%%" $utilization $::env(UTILIZATION_TARGET)]
}

# Scan chains, traced through buffers and inverters from each scan_in port
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "SDF*" $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop [$inst getName]]
      } elseif {[regexp {^(BUF|INV|HB|CKBUF|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match "SDF*" [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chains 0
set chained 0
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set length 0
  set end ""
  while {1} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] == 1} {
      set last [lindex $flops 0 1]
      incr length
      set net [[[$block findInst $last] findITerm QN] getNet]
    } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
      set end [lindex $ports 0 1]
      break
    } else {
      fail "chain $chain branches or stops after $length flops"
      break
    }
  }
  if {$end eq "scan_out\[$chain\]"} {
    incr chains
    incr chained $length
    puts "Chain $chain: $length flops"
    if {[string match -nocase "*synchronizer*stage1*" $last]} {
      fail "chain $chain ends on the first synchronizer stage $last"
    }
  } elseif {$end ne ""} {
    fail "chain $chain ends at $end"
  }
  incr chain
}
puts "Check: $::env(SCAN_CHAINS) scan chains through all $scan_flops scan flops"
if {$chains != $::env(SCAN_CHAINS)} {
  fail "$chains complete scan chains, $::env(SCAN_CHAINS) planned"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}

if {$failures > 0} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: passed"
