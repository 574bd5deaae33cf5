# Lane clamp ECO

# Read the closed lane with its extracted parasitics and the revised lane's constraints
read_db $::env(ECO_START_ODB)
foreach library $::env(ECO_LIBERTY) {
  read_liberty $library
}
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_START_SPEF)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report $::env(ECO_REPORT)
set record [open $report w]

# Write a line to the log and to the ECO record
proc note {line} {
  puts $line
  puts $::record $line
}

# Return the SRAM address pins, where the index cycle ends
proc address_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_128x64"] -filter "direction == input"] {
    if {[string match "addr_in*" [get_property $pin lib_pin_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Report the worst setup path of the index cycle under a label
proc index_slack {label} {
  set paths [find_timing_paths -path_delay max -to [address_pins] -group_path_count 1]
  if {[llength $paths] == 0} {
    error "ECO: no timed path into the SRAM address pins"
  }
  set path [lindex $paths 0]
  note [format "Index %s: setup slack %.1f ps, %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay max -to [address_pins] -group_path_count 1 -digits 1 -fields {slew cap fanout}
}

note "ECO: clamp of out-of-range results ahead of the segment index, on [file tail $::env(ECO_START_ODB)]"
index_slack "before, closed lane at the full period"

# Find a master by name, or stop
proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "ECO: no master $name"
  }
  return $found
}

# Return the net on an instance's output pin, or stop
proc output_net {inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name"
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL"} {
    error "ECO: $inst_name/$pin_name is not connected"
  }
  return $net
}

# True when every load below this pin, through buffers and inverters, is a scan input
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
    return 0
  }
  foreach load [output_loads [$iterm getInst]] {
    if {![scan_only $load]} {
      return 0
    }
  }
  return 1
}

# True when some load below this pin, through buffers and inverters, is a scan input
proc feeds_scan {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
    return 0
  }
  foreach load [output_loads [$iterm getInst]] {
    if {[feeds_scan $load]} {
      return 1
    }
  }
  return 0
}

# Return the input pins that an instance's outputs drive
proc output_loads {inst} {
  set loads {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
  }
  return $loads
}

# Return the functional loads of a result bit's net. A buffer that drives only functional loads moves with
# them, one that drives only the scan chain stays, and one that drives both stays for the chain while its
# functional loads are taken from below it. An inverter that drives both would need the other polarity.
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [scan_only $iterm]} {
      continue
    }
    if {![feeds_scan $iterm]} {
      lappend loads $iterm
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} {
      error "ECO: [[$iterm getInst] getName] ($master) drives both the scan chain and the index"
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set loads [concat $loads [functional_loads [$output getNet]]]
      }
    }
  }
  return $loads
}

# Create an instance, or stop on a name that is taken
proc add_cell {master_name inst_name} {
  if {[$::block findInst $inst_name] ne "NULL"} {
    error "ECO: instance $inst_name exists already"
  }
  set inst [odb::dbInst_create $::block [master $master_name] $inst_name]
  lappend ::added_cells $inst
  return $inst
}

# Create a net, or stop on a name that is taken
proc add_net {net_name} {
  if {[$::block findNet $net_name] ne "NULL"} {
    error "ECO: net $net_name exists already"
  }
  set net [odb::dbNet_create $::block $net_name]
  lappend ::touched_nets $net
  return $net
}

# Connect a pin of an instance to a net
proc join_pin {inst pin_name net} {
  [$inst findITerm $pin_name] connect $net
}

# Keep the start's placement to show afterwards that no cell moved
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Take the fill out, so that the new cells find room, and keep its masters to fill again
set fill_masters {}
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    lappend fill_masters [[$inst getMaster] getName]
  }
}
set fill_masters [lsort -unique $fill_masters]
remove_fillers

set added_cells {}
set touched_nets {}
set moved_loads 0
set result_width 27
set fraction_width 20

# Insert the clamp of each channel on the inverted outputs of the result register.
# The scan flops have only QN, so each index bit arrives inverted: the clamped inverted bit is
# sign | (~bit & ~over), where ~over is the AND of the six inverted integer bits. Each group of
# five bits gets its own copy of the sign and of the two halves of ~over, to keep every fanout low.
set group_size 5
for {set channel 0} {$channel < 3} {incr channel} {
  set base [expr {$channel * $result_width}]
  set register "u_matrix.result\[%d\]\$_DFF_P_"
  set sign_inverted [output_net [format $register [expr {$base + $result_width - 1}]] QN]
  lappend touched_nets $sign_inverted
  set integer_nets {}
  for {set bit $fraction_width} {$bit < $result_width - 1} {incr bit} {
    set net [output_net [format $register [expr {$base + $bit}]] QN]
    lappend integer_nets $net
    lappend touched_nets $net
  }

  for {set group 0} {$group < $fraction_width / $group_size} {incr group} {
    set prefix clamp_channel${channel}_group${group}

    # Sign, taken back to true polarity
    set sign_cell [add_cell INVx2_ASAP7_75t_L ${prefix}_sign]
    set sign_net [add_net ${prefix}_sign_net]
    join_pin $sign_cell A $sign_inverted
    join_pin $sign_cell Y $sign_net

    # Low and high halves of the integer bits, each all zero
    set half_nets {}
    foreach half {low high} first {0 3} {
      set half_cell [add_cell AND3x2_ASAP7_75t_L ${prefix}_integer_${half}]
      set half_net [add_net ${prefix}_integer_${half}_net]
      foreach pin {A B C} net [lrange $integer_nets $first [expr {$first + 2}]] {
        join_pin $half_cell $pin $net
      }
      join_pin $half_cell Y $half_net
      lappend half_nets $half_net
    }

    # One gate on each fraction bit, taking every load but the scan chain
    for {set bit [expr {$group * $group_size}]} {$bit < ($group + 1) * $group_size} {incr bit} {
      set bit_net [output_net [format $register [expr {$base + $bit}]] QN]
      set loads [functional_loads $bit_net]
      if {[llength $loads] == 0} {
        error "ECO: result bit $bit of channel $channel has no load ahead of the index"
      }
      set clamp_cell [add_cell AO31x2_ASAP7_75t_L clamp_channel${channel}_bit${bit}]
      set clamp_net [add_net clamp_channel${channel}_bit${bit}_net]
      join_pin $clamp_cell A1 $bit_net
      join_pin $clamp_cell A2 [lindex $half_nets 0]
      join_pin $clamp_cell A3 [lindex $half_nets 1]
      join_pin $clamp_cell B $sign_net
      join_pin $clamp_cell Y $clamp_net
      foreach iterm $loads {
        lappend touched_nets [$iterm getNet]
        $iterm disconnect
        $iterm connect $clamp_net
        incr moved_loads
      }
    }
  }
}
note [format "ECO: %d cells added, %d loads moved onto the clamp outputs" [llength $added_cells] $moved_loads]

# Place each new cell at the mean of the pins that it joins, then legalize them alone
proc pin_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$other_inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  return [list [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]]
}

# Place the gates that feed others last, so that they sit among their loads
set ordered [concat [lsearch -all -inline -glob [lmap cell $added_cells {$cell getName}] *bit*] \
                    [lsearch -all -inline -not -glob [lmap cell $added_cells {$cell getName}] *bit*]]
foreach name $ordered {
  set inst [$block findInst $name]
  lassign [pin_centre $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Hold every other cell in place while the new ones are legalized
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Nets whose pins moved are routed again
set touched_nets [lsort -unique $touched_nets]
set rerouted 0
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
note [format "ECO: %d nets touched, %d of them routed before" [llength $touched_nets] $rerouted]

# Route the touched nets, first globally and then in detail, on the partition's layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
index_slack "after the global route, estimated"
detailed_route -droute_end_iter 64 -verbose 0 -output_drc $::env(ECO_DRC_REPORT)

# Fill again and connect the supplies of the new cells
filler_placement $fill_masters
global_connect
check_placement

# Compare the placement with the start's
set moved 0
set resized 0
set removed 0
set end_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set end_names $name 1
  if {![dict exists $start_places $name]} {
    continue
  }
  lassign [dict get $start_places $name] location orient master_name
  if {[string match FILLER* $master_name] || [string match DECAP* $master_name]} {
    continue
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
    note "ECO: moved [$inst getName]"
  }
  if {$master_name ne [[$inst getMaster] getName]} {
    incr resized
    note "ECO: resized [$inst getName] from $master_name to [[$inst getMaster] getName]"
  }
}
dict for {name place} $start_places {
  set master_name [lindex $place 2]
  if {![dict exists $end_names $name] && ![string match FILLER* $master_name] && ![string match DECAP* $master_name]} {
    incr removed
    note "ECO: removed $name"
  }
}
note [format "ECO: cells added %d, removed %d, resized %d, moved %d; nets routed again %d" \
  [llength $added_cells] $removed $resized $moved [llength $touched_nets]]
foreach inst $added_cells {
  set location [$inst getLocation]
  note [format "ECO: added %s %s at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}
close $record

write_db $::env(ECO_ODB)
write_sdc -no_timestamp $::env(ECO_SDC_OUT)
