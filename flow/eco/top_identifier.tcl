# Top identifier ECO

# Read the grade's top with its extracted parasitics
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
set record [open $::env(ECO_REPORT) w]

# Write a line to the log and to the ECO record
proc note {line} {
  puts $line
  puts $::record $line
}

# Find an instance by name, or stop
proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

# Return the net on a pin, or stop
proc pin_net {inst pin_name} {
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin_name is not connected"
  }
  return $net
}

# The identifier's two changed bits and the read address that selects it
set hold_bits {}
foreach bit {0 1} {
  lappend hold_bits [instance "u_config.hold_data\[$bit\]\$_DFF_P_"]
}
set address_bits {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address_bits [instance "u_config.copy_address\[$bit\]\$_DFF_P_"]
}

# Report the setup and hold slack into the two D pins under a label
proc hold_data_slack {label} {
  foreach inst $::hold_bits {
    set pin [get_pins "[$inst getName]/D"]
    foreach delay {max min} check {setup hold} {
      set path [lindex [find_timing_paths -path_delay $delay -to $pin -group_path_count 1] 0]
      if {$path eq ""} {
        error "ECO: no timed path into [$inst getName]/D"
      }
      note [format "Read data %s: %s slack %.1f ps into %s" $label $check [get_property $path slack] \
        [get_full_name $pin]]
    }
  }
}

note "ECO: identifier 32'h43545332 in the read data, on [file tail $::env(ECO_START_ODB)]"
hold_data_slack "before"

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
set touched {}

# Create an instance and its output net, or stop on a name that is taken
proc add_gate {master_name name inputs output_pin} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "ECO: instance $name exists already"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    lappend ::touched $net
  }
  set net [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm $output_pin] connect $net
  lappend ::touched $net
  lappend ::added_cells $inst
  return $net
}

# Decode the read address of the identifier, 8'h00. The flip-flops give only QN, so each NAND4 is low when
# its four address bits are all zero.
set inverted [lmap inst $address_bits {pin_net $inst QN}]
set low_half [add_gate NAND4xp25_ASAP7_75t_R eco_identifier_address_low [list A [lindex $inverted 0] B [lindex $inverted 1] \
  C [lindex $inverted 2] D [lindex $inverted 3]] Y]
set high_half [add_gate NAND4xp25_ASAP7_75t_R eco_identifier_address_high [list A [lindex $inverted 4] B [lindex $inverted 5] \
  C [lindex $inverted 6] D [lindex $inverted 7]] Y]
set selected [add_gate NOR2xp33_ASAP7_75t_R eco_identifier_selected [list A $low_half B $high_half] Y]

# Clear bit 0 and set bit 1 of the read value while the identifier is selected: 0x31 becomes 0x32
set bit0_d [[[lindex $hold_bits 0] findITerm D] getNet]
set bit1_d [[[lindex $hold_bits 1] findITerm D] getNet]
[[lindex $hold_bits 0] findITerm D] disconnect
[[lindex $hold_bits 1] findITerm D] disconnect
set bit0_new [add_gate OA21x2_ASAP7_75t_R eco_identifier_bit0 [list A1 $low_half A2 $high_half B $bit0_d] Y]
set bit1_new [add_gate OR2x2_ASAP7_75t_R eco_identifier_bit1 [list A $bit1_d B $selected] Y]
[[lindex $hold_bits 0] findITerm D] connect $bit0_new
[[lindex $hold_bits 1] findITerm D] connect $bit1_new
note [format "ECO: %d cells added on the read address and the D pins of hold_data\[0\] and hold_data\[1\]" [llength $added_cells]]

# Place each new cell at the mean of the pins that it joins, the decode first, then legalize them alone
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
foreach inst $added_cells {
  $inst setLocation {*}[pin_centre $inst]
  $inst setPlacementStatus PLACED
}
foreach inst $added_cells {
  $inst setLocation {*}[pin_centre $inst]
}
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

# Route the touched nets, first globally and then in detail, on the top's layers
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
hold_data_slack "after the global route, estimated"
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
  if {![dict exists $start_places $name] || [string match FILLER_* $name]} {
    continue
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
dict for {name place} $start_places {
  if {![dict exists $end_names $name] && ![string match FILLER_* $name]} {
    incr removed
    note "ECO: removed $name"
  }
}
note [format "ECO: cells added %d, removed %d, resized %d, moved %d; nets routed again %d" \
  [llength $added_cells] $removed $resized $moved [llength $touched]]
foreach inst $added_cells {
  set location [$inst getLocation]
  note [format "ECO: added %s %s at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}
close $record

write_db $::env(ECO_ODB)
write_sdc -no_timestamp $::env(ECO_SDC_OUT)
