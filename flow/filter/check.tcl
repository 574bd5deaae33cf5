# Filter floorplan and scan check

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

# Routing layers and supply pins
puts "Check: routing up to $::env(MAX_ROUTING_LAYER), supply pins on M6"
if {$::env(MAX_ROUTING_LAYER) ne "M6"} {
  fail "the routing layer limit is $::env(MAX_ROUTING_LAYER), not M6"
}
set top_level [[$tech findLayer M6] getRoutingLevel]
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
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no supply pin $name"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M6"} {
        fail "supply pin $name on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Square outline at the planned utilization
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
puts [format "Check: outline %.3f x %.3f um, square within a row" $width $height]
if {abs($width - $height) > 0.27} {
  fail [format "outline %.3f x %.3f um is not square" $width $height]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match "TAPCELL*" [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set tolerance 5.0
puts [format "Check: utilization %.1f%% of %.0f um2, target %s%% within %.0f points" $utilization $core_area $::env(UTILIZATION_TARGET) $tolerance]
if {abs($utilization - $::env(UTILIZATION_TARGET)) > $tolerance} {
  fail [format "utilization %.1f%% is off the target %s%%" $utilization $::env(UTILIZATION_TARGET)]
}

# Pin sides: lanes 0 and 1, control and scan on the north edge, lanes 2 and 3 and the pixel on the south edge
set sides {
  north {linear0_data* linear1_data* weight_* tag_data* advance rst_n clk scan_*}
  south {linear2_data* linear3_data* pixel_*}
}
puts "Check: pin sides"
dict for {side patterns} $sides {
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set edge [expr {$side eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
        if {!$edge} {
          fail "pin [$bterm getName] is not on the $side edge"
        }
      }
    }
  }
}

# Scan chains, from each scan_in port through buffers and inverters to its scan_out port
proc next_stage {net} {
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
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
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
set chained 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  while {1} {
    set loads [next_stage $net]
    if {[llength $loads] != 1} {
      fail "chain $chain branches or stops after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $object"
      }
      break
    }
    incr length
    set net [[$object findITerm QN] getNet]
  }
  puts "Chain $chain: $length flops"
  incr chained $length
}
puts "Check: $::env(SCAN_CHAINS) scan chains through all $scan_flops scan flops"
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}

if {$failures > 0} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: passed"
