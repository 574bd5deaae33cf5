# Spare cell check

source [file join [file dirname [info script]] spare_mix.tcl]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Spares that an ECO has rewired, which need no tie
set used {}
if {[info exists ::env(SPARES_USED)]} {
  set used $::env(SPARES_USED)
}

# Report a failed item and count it
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# Tell whether a net is driven by a tie-low cell
proc tied_low {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match "TIELO*" [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Return the scan inputs and scan ports that a net reaches through buffers and inverters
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

# Collect the flops on complete chains, from each scan_in port to its scan_out port
set on_chain [dict create]
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> chain]} {
    continue
  }
  set net [$port getNet]
  set members {}
  set complete 0
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set load [lindex $loads 0]
    if {[$load getName] eq "scan_out\[$chain\]"} {
      set complete 1
      break
    }
    lappend members [[$load getInst] getName]
    set net [[[$load getInst] findITerm QN] getNet]
  }
  if {!$complete} {
    if {[llength $members] > 0} {
      puts "Chain $chain stops after [llength $members] flops"
    }
    continue
  }
  foreach member $members {
    dict set on_chain $member $chain
  }
}

# Count the spares of each cluster against the mix
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
if {[dict size $clusters] == 0} {
  fail "no spare cluster in [file tail $::env(CHECK_ODB)]"
}
set counts [dict create]
set used_counts [dict create]
set spare_area 0
dict for {cluster members} $clusters {
  set expected [list tielo $spare_tie_master 1]
  foreach {kind master_name count} $spare_mix {
    lappend expected $kind $master_name $count
  }
  foreach {kind master_name count} $expected {
    for {set index 0} {$index < $count} {incr index} {
      set name [expr {$kind eq "tielo" ? "${cluster}_tielo" : "${cluster}_${kind}_$index"}]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "spare $name is missing"
        continue
      }
      # Repair may size or swap the threshold of a spare flop, which is not dont_touch, but not its kind
      set found_master [[$inst getMaster] getName]
      if {$kind eq "flop" ? ![string match "SDFH*" $found_master] : $found_master ne $master_name} {
        fail "spare $name is $found_master, not $master_name"
      }
      if {![$inst isPlaced]} {
        fail "spare $name is not placed"
      }
      dict incr counts $kind
      set box [$inst getBBox]
      set spare_area [expr {$spare_area + [$box getDX] * double([$box getDY])}]

      # Inputs tied, or rewired by an ECO
      set is_used [expr {[lsearch -exact $used $name] >= 0}]
      if {$is_used} {
        dict incr used_counts $kind
      }
      if {$kind ne "flop" && $kind ne "tielo" && $kind ne "tiehi" && !$is_used} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && ![tied_low [$iterm getNet]]} {
            fail "input [[$iterm getMTerm] getName] of spare $name is not tied"
          }
        }
      }
      if {$kind ne "flop" && ![$inst isDoNotTouch]} {
        fail "spare $name is not dont_touch"
      }

      # Flops on a chain, with D tied unless rewired
      if {$kind eq "flop"} {
        if {![dict exists $on_chain $name]} {
          fail "spare flop $name is on no complete scan chain"
        }
        if {!$is_used && ![tied_low [[$inst findITerm D] getNet]]} {
          fail "D of spare flop $name is not tied"
        }
      }
    }
  }
}
# Spare flops on the configuration clock's chain, where the level has them
if {[info exists ::env(SPARE_CONFIG_FLOPS)]} {
  for {set index 0} {$index < $::env(SPARE_CONFIG_FLOPS)} {incr index} {
    set name spare_cfg_flop_$index
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "spare $name is missing"
      continue
    }
    if {![string match "SDFH*" [[$inst getMaster] getName]] || ![$inst isPlaced]} {
      fail "spare $name is not a placed scan flop"
    }
    if {![dict exists $on_chain $name] || [dict get $on_chain $name] != $::env(CONFIG_SCAN_CHAIN)} {
      fail "spare flop $name is not on the configuration chain $::env(CONFIG_SCAN_CHAIN)"
    }
    if {[lsearch -exact $used $name] < 0 && ![tied_low [[$inst findITerm D] getNet]]} {
      fail "D of spare flop $name is not tied"
    }
    dict incr counts config_flop
  }
}

set summary {}
dict for {kind count} $counts {
  lappend summary "$count $kind"
}
puts "Spares: [dict size $clusters] clusters, [join $summary {, }]"
puts "Spares rewired: [expr {[llength $used] ? [join $used {, }] : {none}}]"

# Count the rewired spares apart from the free ones, where an ECO used some
if {[dict size $used_counts] > 0} {
  set in_use {}
  set free {}
  dict for {kind count} $counts {
    set taken [expr {[dict exists $used_counts $kind] ? [dict get $used_counts $kind] : 0}]
    if {$taken > 0} {
      lappend in_use "$taken $kind"
    }
    lappend free "[expr {$count - $taken}] $kind"
  }
  puts "Spares in use: [join $in_use {, }]"
  puts "Spares free: [join $free {, }]"
}

# Centre of each cluster, from its cells
set centres {}
dict for {cluster members} $clusters {
  set x 0
  set y 0
  foreach inst $members {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  lappend centres [list $cluster [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# Largest distance from a standard cell of the design to its nearest cluster
set farthest 0
set farthest_cell ""
set design_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    continue
  }
  if {![regexp {^(FILL|DECAP)} [$master getName]] && ![string match "spare_*" [$inst getName]]} {
    set design_area [expr {$design_area + [$box getDX] * double([$box getDY])}]
  }
  if {[string match "spare_*" [$inst getName]] || [regexp {^(FILL|TAP|DECAP)} [$master getName]] \
      || [string match "*TAPCELL*" [$inst getName]] || [$master getType] ne "CORE"} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest -1
  foreach centre $centres {
    set distance [expr {abs([lindex $centre 1] - $x) + abs([lindex $centre 2] - $y)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
}
puts [format "Spares: largest distance from a standard cell to its nearest cluster %.1f um (%s)" \
  [expr {$farthest / $dbu}] $farthest_cell]

# Spare area against the free row area, the rows less the design's cells
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box getDX] * double([$box getDY])}]
}
set square [expr {double($dbu) * $dbu}]
set free_area [expr {$row_area - $design_area}]
puts [format "Spares: %.2f um2 of cells against %.1f um2 of free row space (%.2f%%), rows %.1f um2" \
  [expr {$spare_area / $square}] [expr {$free_area / $square}] [expr {100.0 * $spare_area / $free_area}] \
  [expr {$row_area / $square}]]

if {$failures > 0} {
  puts "Spare check: FAIL ($failures items)"
  exit 1
}
puts "Spare check: PASS"
