# Sampler floorplan and scan check

source $::env(CHECK_SETTINGS)
foreach lef $::env(CHECK_LEF) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
source [file join [file dirname [info script]] clock_port.tcl]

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

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc covers {outer inner} {
  expr {[$outer xMin] <= [$inner xMin] && [$outer yMin] <= [$inner yMin] \
    && [$outer xMax] >= [$inner xMax] && [$outer yMax] >= [$inner yMax]}
}

# Outline twice as wide as tall
set width [microns [$die dx]]
set height [microns [$die dy]]
puts [format "Check: outline %.3f x %.3f um, 2:1" $width $height]
if {abs($width - 2 * $height) > 0.054} {
  fail [format "outline %.3f x %.3f um is not 2:1" $width $height]
}

# Routing layers and supply pins
puts "Check: signal routing up to $::env(MAX_ROUTING_LAYER), supply pins on M9"
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "the routing layer limit is $::env(MAX_ROUTING_LAYER), not M7"
}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no supply pin $name"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        fail "supply pin $name on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Keep-out: centred at a third of the width and half the height, blocked for cells and for M1 to M6
set size [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
set center_x [expr {round([$die dx] / 3.0)}]
set center_y [expr {round([$die dy] / 2.0)}]
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box getDX] == $size && [$box getDY] == $size} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  fail "no placement blockage of $::env(KEEPOUT_SIZE) um square"
} else {
  set offset_x [microns [expr {([$keepout xMin] + [$keepout xMax]) / 2 - $center_x}]]
  set offset_y [microns [expr {([$keepout yMin] + [$keepout yMax]) / 2 - $center_y}]]
  puts [format "Check: keep-out %.3f %.3f %.3f %.3f, %.3f um and %.3f um off its centre" [microns [$keepout xMin]] \
    [microns [$keepout yMin]] [microns [$keepout xMax]] [microns [$keepout yMax]] $offset_x $offset_y]
  if {abs($offset_x) > 0.054 || abs($offset_y) > 0.27} {
    fail "the keep-out is off a third of the width and half the height"
  }
  set top_level [[$tech findLayer M6] getRoutingLevel]
  foreach level {1 2 3 4 5 6} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getRoutingLevel] == $level && [covers $box $keepout]} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "no routing blockage covers the keep-out on M$level"
    }
  }
  # The lanes reach into it only with their own blocked corners, which the lane's check covers
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [overlap [$inst getBBox] $keepout]} {
      fail "instance [$inst getName] lies in the keep-out"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![overlap $box $keepout]} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getBottomLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {[$layer getRoutingLevel] <= $top_level} {
          fail "supply shape of [$net getName] on [$layer getName] in the keep-out"
        }
      }
    }
  }
}

# Lanes in a 2 x 2 cluster by the keep-out, each with its blocked corner toward it. A west lane starts west
# of the keep-out's centre and an east lane east of it, so the keep-out may fall inside the west column.
set plan {
  u_lane0 {R0 west north}
  u_lane1 {MY east north}
  u_lane2 {MX west south}
  u_lane3 {R180 east south}
}
puts "Check: lanes around the keep-out"
dict for {name place} $plan {
  lassign $place orientation column row
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
    continue
  }
  set box [$inst getBBox]
  set boxes($name) $box
  if {[$inst getOrient] ne $orientation} {
    fail "$name is turned [$inst getOrient], not $orientation"
  }
  set west [expr {[$box xMin] < $center_x}]
  set north [expr {[$box yMin] >= $center_y}]
  if {$west != ($column eq "west") || $north != ($row eq "north")} {
    fail "$name is not $row-$column of the keep-out"
  }
}

# Channels between partitions
set limit [expr {12.0 * $dbu}]
set column_channel [microns [expr {[$boxes(u_lane1) xMin] - [$boxes(u_lane0) xMax]}]]
set row_channel [microns [expr {[$boxes(u_lane0) yMin] - [$boxes(u_lane2) yMax]}]]
set filter [$block findInst u_filter]
set filter_box [$filter getBBox]
set filter_channel [microns [expr {[$filter_box xMin] - max([$boxes(u_lane1) xMax], [$boxes(u_lane3) xMax])}]]
puts [format "Check: channels %.3f um between the lane columns, %.3f um between the rows, %.3f um to the filter" \
  $column_channel $row_channel $filter_channel]
foreach channel [list $column_channel $row_channel] {
  if {abs($channel - $::env(LANE_CHANNEL)) > 0.1} {
    fail [format "a lane channel is %.3f um, not %s um" $channel $::env(LANE_CHANNEL)]
  }
}
if {$filter_channel < 0 || $filter_channel > 12} {
  fail [format "the filter lies %.3f um from lanes 1 and 3, not within 12 um" $filter_channel]
}
set filter_offset [microns [expr {([$filter_box yMin] + [$filter_box yMax]) / 2 - $center_y}]]
if {abs($filter_offset) > 0.27} {
  fail [format "the filter is %.3f um off the midline" $filter_offset]
}

# Pin sides
set cluster_east [expr {max([$boxes(u_lane1) xMax], [$boxes(u_lane3) xMax])}]
set sides {
  north {tex_* clk rst_n}
  south {pix_*}
  west {reg_* cfg_clk cfg_rst_n scan_* test_mode}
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
        switch $side {
          north {set edge [expr {[$box yMax] == [$die yMax]}]}
          south {set edge [expr {[$box yMin] == [$die yMin]}]}
          west {set edge [expr {[$box xMin] == [$die xMin]}]}
        }
        if {!$edge} {
          fail "pin [$bterm getName] is not on the $side edge"
        }
      }
    }
  }
}
foreach name {clk rst_n} {
  foreach bpin [[$block findBTerm $name] getBPins] {
    if {[[$bpin getBBox] xMin] < $cluster_east} {
      fail "pin $name lies west of the cluster's east edge"
    }
  }
}

# Top scan chains, each in one clock domain, from scan_in to scan_out through buffers and inverters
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
foreach chain $::env(TOP_SCAN_CHAINS) {
  set domain [expr {$chain == $::env(CONFIG_SCAN_CHAIN) ? "cfg_clk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set crossed 0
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
    if {[clock_port $object] ne $domain} {
      incr crossed
    }
    set last $object
    set net [[$object findITerm QN] getNet]
  }
  puts "Chain $chain: $length flops on $domain"
  if {$crossed > 0} {
    fail "chain $chain holds $crossed flops outside $domain"
  }
  if {$length > 0 && [string match -nocase "*synchronizer*stage1*" [$last getName]]} {
    fail "chain $chain ends on the first synchronizer stage [$last getName]"
  }
  incr chained $length
}
puts "Check: chains $::env(TOP_SCAN_CHAINS) through all $scan_flops scan flops of the top"
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}

if {$failures > 0} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: passed"
