# Lane full-range luma ECO in spare cells

# Read the compact lane with its extracted parasitics
read_db $::env(ECO_START_ODB)
foreach library $::env(ECO_LIBERTY) {
  read_liberty $library
}
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_START_SPEF)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set record [open $::env(ECO_REPORT) w]

# Write a line to the log and to the ECO record
proc note {line} {
  puts $line
  puts $::record $line
}

note "ECO: 10-bit full-range luma widening in spare cells, on [file tail $::env(ECO_START_ODB)]"

# Find an instance by name, or stop
proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

# Return the net on a register's inverted output
proc register_output {name} {
  set net [[[instance $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "ECO: $name/QN is not connected"
  }
  return $net
}

# Return the flop behind a net, through buffers
proc source_register {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match "SDFH*" $master_name]} {
      return [$inst getName]
    }
    if {[regexp {^(BUF|HB)} $master_name]} {
      return [source_register [[$inst findITerm A] getNet]]
    }
  }
  return ""
}

# Return the one cell whose inputs read both registers, directly or through buffers
proc cell_reading {first second} {
  set found {}
  foreach inst [$::block getInsts] {
    set sources {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "SI"} {
        lappend sources [source_register [$iterm getNet]]
      }
    }
    if {[lsearch -exact $sources $first] >= 0 && [lsearch -exact $sources $second] >= 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: [llength $found] cells read both $first and $second"
  }
  return [lindex $found 0]
}

# Return the net on the output of the one inverter that a net drives
proc inverted {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match "INV*" [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  error "ECO: no inverter on [$net getName]"
}

# Register names keep the escaped brackets of the netlist
set texel {input_texel\[%d\]$_DFF_P_}
set format {input_format\[%d\]$_DFF_P_}

# Find the luma code bits 0 and 1 of the 12-bit path. The flops have only QN, so the gate of bit 0 is an
# OAI22 that gives the bit itself and the gate of bit 1 an OA22 that gives its complement.
set bit0_cell [cell_reading [format $texel 0] [format $texel 4]]
set bit1_cell [cell_reading [format $texel 1] [format $texel 5]]
if {![string match "OAI22*" [[$bit0_cell getMaster] getName]] || ![string match "OA22*" [[$bit1_cell getMaster] getName]]} {
  error "ECO: code bit gates are [[$bit0_cell getMaster] getName] and [[$bit1_cell getMaster] getName], not OAI22 and OA22"
}
set bit0_net [[$bit0_cell findITerm Y] getNet]
set bit1_inverted_net [[$bit1_cell findITerm Y] getNet]
note "ECO: luma code bit 0 on [$bit0_net getName] ([$bit0_cell getName]), bit 1 inverted on [$bit1_inverted_net getName] ([$bit1_cell getName])"

# Format bits and container bits, as the flops give them
set twelve_bit_inverted [register_output [format $format 0]]
set twelve_bit [inverted $twelve_bit_inverted]
set high_aligned_inverted [register_output [format $format 1]]
set high_aligned [inverted $high_aligned_inverted]
set full_range_inverted [register_output [format $format 2]]
set low_bit8 [register_output [format $texel 8]]
set low_bit9 [register_output [format $texel 9]]
set high_bit14 [register_output [format $texel 14]]
set high_bit15 [register_output [format $texel 15]]

# Report the worst setup and hold paths through the two code bits into the stage register
proc code_slack {label nets} {
  foreach delay {max min} name {setup hold} {
    set paths [find_timing_paths -path_delay $delay -through $nets -group_path_count 1]
    if {[llength $paths] == 0} {
      error "ECO: no timed path through [lmap net $nets {$net getName}]"
    }
    set path [lindex $paths 0]
    note [format "Changed path %s, %s: slack %.1f ps, %s to %s" $label $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  report_checks -path_delay max -through $nets -group_path_count 1 -digits 1 -fields {slew cap fanout}
}
code_slack "before, at the slow corner" [list [get_nets [$bit0_net getName]] [get_nets [$bit1_inverted_net getName]]]

# Pick the nearest cluster with every spare that the change needs still tied
set needed {inv 2 aoi22 2 aoi21 2 nor2 1}
set site_box [$bit0_cell getBBox]
set site_x [expr {([$site_box xMin] + [$site_box xMax]) / 2}]
set site_y [expr {([$site_box yMin] + [$site_box yMax]) / 2}]
set best ""
set best_distance -1
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_tielo$} [$inst getName] -> cluster]} {
    continue
  }
  set complete 1
  foreach {kind count} $needed {
    for {set index 0} {$index < $count} {incr index} {
      if {[$block findInst ${cluster}_${kind}_$index] eq "NULL"} {
        set complete 0
      }
    }
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
  if {$complete && ($best_distance < 0 || $distance < $best_distance)} {
    set best $cluster
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "ECO: no spare cluster holds the cells of the change"
}
note [format "ECO: cluster %s, %.1f um from the code bit gate" $best [expr {$best_distance / double($dbu)}]]
set tie_net [[[instance ${best}_tielo] findITerm L] getNet]

# Take a spare off its tie and join its pins to the nets given
set ::used {}
set ::touched [list $tie_net]
proc rewire {name connections} {
  set inst [instance $name]
  $inst setDoNotTouch 0
  $::tie_net setDoNotTouch 0
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $::tie_net} {
      error "ECO: $name/$pin is not a tied spare input"
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched $net
  }
  $inst setDoNotTouch 1
  $::tie_net setDoNotTouch 1
  if {[lsearch -exact $::used $name] >= 0} {
    error "ECO: spare $name is used twice"
  }
  lappend ::used $name
}

# Create a net for a spare output
proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  lappend ::touched $net
  return $net
}

# Decode 10-bit full range, once for both bits
set enable [new_net luma_full_range_10bit]
rewire ${best}_nor2_0 [list A $twelve_bit B $full_range_inverted Y $enable]

# Select the container's two top code bits by alignment, in true polarity
set top_bit0 [new_net luma_fill_bit0]
set top_bit1 [new_net luma_fill_bit1]
rewire ${best}_aoi22_0 [list A1 $high_aligned A2 $high_bit14 B1 $high_aligned_inverted B2 $low_bit8 Y $top_bit0]
rewire ${best}_aoi22_1 [list A1 $high_aligned A2 $high_bit15 B1 $high_aligned_inverted B2 $low_bit9 Y $top_bit1]

# Collect the nets that carry full range inverted (the flop and its buffers) and true (their inverters)
set full_range_inverted_nets [list $full_range_inverted]
set full_range_nets {}
for {set index 0} {$index < [llength $full_range_inverted_nets]} {incr index} {
  foreach iterm [[lindex $full_range_inverted_nets $index] getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^(BUF|HB)} $master_name]} {
      lappend full_range_inverted_nets [[$inst findITerm Y] getNet]
    } elseif {[string match "INV*" $master_name]} {
      lappend full_range_nets [[$inst findITerm Y] getNet]
    }
  }
}

# Return the loads of a code bit that act in full range. A gate that ANDs the bit with narrow range (an AND2
# with full range inverted, or a NOR2 of the complement with full range) reads 0 in full range, where alone
# the new term can be 1, so it keeps the old bit and its path stays as it was.
proc full_range_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set narrow 0
    foreach other [$inst getITerms] {
      if {$other eq $iterm || ![$other isInputSignal] || [$other getNet] eq "NULL"} {
        continue
      }
      if {[string match "AND2*" $master_name] && [lsearch -exact $::full_range_inverted_nets [$other getNet]] >= 0} {
        set narrow 1
      }
      if {[string match "NOR2*" $master_name] && [lsearch -exact $::full_range_nets [$other getNet]] >= 0} {
        set narrow 1
      }
    }
    if {$narrow} {
      note "ECO: [$inst getName] ($master_name) acts in narrow range only and keeps [$net getName]"
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Merge bit 0 into its code bit, then take the full-range loads of the old bit onto the new one
set bit0_loads [full_range_loads $bit0_net]
set bit0_merged_inverted [new_net luma_code_bit0_inverted]
set bit0_merged [new_net luma_code_bit0]
rewire ${best}_aoi21_0 [list A1 $enable A2 $top_bit0 B $bit0_net Y $bit0_merged_inverted]
rewire ${best}_inv_0 [list A $bit0_merged_inverted Y $bit0_merged]
foreach iterm $bit0_loads {
  $iterm disconnect
  $iterm connect $bit0_merged
}

# Merge bit 1, whose loads read its complement, so the AOI21 drives them directly
set bit1_loads [full_range_loads $bit1_inverted_net]
set bit1_old [new_net luma_code_bit1_old]
set bit1_merged_inverted [new_net luma_code_bit1_inverted]
rewire ${best}_inv_1 [list A $bit1_inverted_net Y $bit1_old]
rewire ${best}_aoi21_1 [list A1 $enable A2 $top_bit1 B $bit1_old Y $bit1_merged_inverted]
foreach iterm $bit1_loads {
  $iterm disconnect
  $iterm connect $bit1_merged_inverted
}
note [format "ECO: moved %d loads of bit 0 and %d of bit 1 onto the merged bits" [llength $bit0_loads] [llength $bit1_loads]]
foreach name $::used {
  set location [[instance $name] getLocation]
  note [format "ECO: used %s %s at %.3f %.3f um" $name [[[instance $name] getMaster] getName] \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}

# Keep the start's placement to show afterwards that no cell moved
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Route the changes, first globally on M2 to M4 only and then in detail within those guides, so that M5
# and M6 stay as they were. A net that only gains a spare input keeps its wiring, and the router adds the
# branch, because routing it afresh would move its segments on M5 and M6. The nets that lose loads are
# routed again, and the new nets for the first time. The detailed router gets no layer limits, since with
# them it takes every net that reaches M5 or M6 down to M4. The sign-off's frozen check compares M5, M6 and
# their cuts with the start.
set ::touched [lsort -unique $::touched]
set shrunk [list $tie_net $bit0_net $bit1_inverted_net]
set rerouted 0
set extended 0
set created 0
foreach net $::touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr created
  } elseif {[lsearch -exact $shrunk $net] >= 0} {
    odb::dbWire_destroy $wire
    incr rerouted
  } else {
    incr extended
  }
}
note [format "ECO: %d nets touched: %d new, %d routed again after losing loads, %d extended by a branch" \
  [llength $::touched] $created $rerouted $extended]

set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
code_slack "after the global route, estimated" [list [get_nets luma_code_bit0] [get_nets luma_code_bit1_inverted]]
detailed_route -droute_end_iter 64 -verbose 0 -output_drc $::env(ECO_DRC_REPORT)
global_connect

# Compare the placement with the start's
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    error "ECO: cell $name was added"
  }
  lassign [dict get $start_places $name] location orient master_name
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
    note "ECO: moved $name"
  }
  if {$master_name ne [[$inst getMaster] getName]} {
    incr resized
    note "ECO: resized $name from $master_name to [[$inst getMaster] getName]"
  }
}
set removed [expr {[dict size $start_places] - [llength [$block getInsts]]}]
note [format "ECO: spares used %d, cells added 0, removed %d, resized %d, moved %d; nets with new wiring %d" \
  [llength $::used] $removed $resized $moved [llength $::touched]]
note "ECO: used spares [join $::used { }]"
close $record

write_db $::env(ECO_ODB)
write_sdc -no_timestamp $::env(ECO_SDC_OUT)
