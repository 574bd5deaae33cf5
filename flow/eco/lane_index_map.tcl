# Lane segment map ECO

# Read the grade's lane with its extracted parasitics at the slow corner, and the fast corner for hold
read_db $::env(ECO_START_ODB)
define_corners slow fast
foreach library $::env(ECO_LIBERTY) {
  read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBERTY) {
  read_liberty -corner fast $library
}
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ECO_START_SPEF)
read_spef -corner fast $::env(ECO_START_SPEF)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set record [open $::env(ECO_REPORT) w]
source [file join [file dirname [info script]] cone.tcl]

# Write a line to the log and to the ECO record
proc note {line} {
  puts $line
  puts $::record $line
}

# Report the worst setup path into a set of pins under a label
proc endpoint_slack {label name pins} {
  set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1]
  if {[llength $paths] == 0} {
    error "ECO: no timed path into the $name pins"
  }
  set path [lindex $paths 0]
  note [format "%s %s: setup slack %.1f ps, %s to %s" $name $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Return the SRAM address pins and the dx registers' D pins as timing pins
proc timing_endpoints {} {
  set address {}
  set dx {}
  foreach endpoint [index_endpoints $::block] {
    set pin [get_pins "[[$endpoint getInst] getName]/[[$endpoint getMTerm] getName]"]
    if {[[$endpoint getMTerm] getName] eq "D"} {
      lappend dx $pin
    } else {
      lappend address $pin
    }
  }
  return [list $address $dx]
}

proc index_slack {label} {
  lassign [timing_endpoints] address dx
  endpoint_slack $label Address $address
  endpoint_slack $label Dx $dx
}

note "ECO: segment map of the revised index, on [file tail $::env(ECO_START_ODB)]"
index_slack "before, SS, extracted"

# Find a master by name, or stop
proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "ECO: no master $name"
  }
  return $found
}

# Keep the start's placement to show afterwards that no other cell moved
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

# Find the grade's index logic: the gates behind the SRAM addresses and the dx registers, up to the registers,
# that serve nothing else
set endpoints [index_endpoints $block]
set old_cone [cone_cells $endpoints]
set removed_cells [lsort -command compare_names [exclusive_cells $old_cone $endpoints]]
note [format "ECO: old index cone %d gates, %d of them serve only the index" [llength $old_cone] [llength $removed_cells]]

# Keep every net that the change touches, to route it again
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict set ::touched [$net getName] 1
  }
}
foreach endpoint $endpoints {
  touch [$endpoint getNet]
  $endpoint disconnect
}
set removed_records {}
foreach inst $removed_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      touch [$iterm getNet]
    }
  }
  lappend removed_records [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}

# Read the revised index cone of the synthesis
set cone_cells {}
set cone_sources [dict create]
set cone_endpoints {}
proc cone_cell {name master pins} {
  lappend ::cone_cells [list $name $master $pins]
}
proc cone_source {net kind inst pin} {
  dict set ::cone_sources $net [list $kind $inst $pin]
}
proc cone_endpoint {inst pin net} {
  lappend ::cone_endpoints [list $inst $pin $net]
}
source $::env(ECO_CONE)
note [format "ECO: revised index cone %d gates, %d sources, %d endpoints" [llength $cone_cells] [dict size $cone_sources] \
  [llength $cone_endpoints]]

# Map each source of the cone onto the net of the same register or port here
set net_map [dict create]
dict for {net source} $cone_sources {
  lassign $source kind inst_name pin_name
  if {$kind eq "port"} {
    set bterm [$block findBTerm $pin_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "ECO: no port $pin_name"
    }
    dict set net_map $net [$bterm getNet]
    continue
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || ![is_sequential $inst]} {
    error "ECO: no register $inst_name for the cone's source $net"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: $inst_name/$pin_name is not connected"
  }
  dict set net_map $net [$iterm getNet]
  touch [$iterm getNet]
}

# Name the new gates and nets after the synthesis's own, with a prefix
proc new_name {prefix name} {
  return "${prefix}[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]"
}
proc cone_net {net} {
  if {![dict exists $::net_map $net]} {
    set created [odb::dbNet_create $::block [new_name eco_index_net_ $net]]
    if {$created eq "NULL"} {
      error "ECO: net for $net exists already"
    }
    dict set ::net_map $net $created
    touch $created
  }
  return [dict get $::net_map $net]
}

# Insert the revised gates. A tie cell is made once for each pin that it holds, so that no tie net crosses
# the lane.
set added_cells {}
set tie_count 0
proc add_cell {master_name inst_name} {
  if {[$::block findInst $inst_name] ne "NULL"} {
    error "ECO: instance $inst_name exists already"
  }
  set inst [odb::dbInst_create $::block [master $master_name] $inst_name]
  lappend ::added_cells $inst
  return $inst
}
set tie_nets [dict create]
foreach cell $cone_cells {
  lassign $cell name master_name pins
  if {[string match TIE* $master_name]} {
    foreach pin $pins {
      dict set tie_nets [lindex $pin 1] [list $master_name [lindex $pin 0]]
    }
  }
}
foreach cell $cone_cells {
  lassign $cell name master_name pins
  if {[string match TIE* $master_name]} {
    continue
  }
  set inst [add_cell $master_name [new_name eco_index_ $name]]
  foreach pin $pins {
    lassign $pin pin_name net
    if {[dict exists $tie_nets $net]} {
      continue
    }
    [$inst findITerm $pin_name] connect [cone_net $net]
  }
}

# Connect a pin to a cone net, giving it a tie cell of its own where the net is a constant
proc join_cone {iterm net} {
  if {[dict exists $::tie_nets $net]} {
    lassign [dict get $::tie_nets $net] master_name pin_name
    incr ::tie_count
    set tie [add_cell $master_name eco_index_tie_$::tie_count]
    set tie_net [odb::dbNet_create $::block eco_index_tie_net_$::tie_count]
    touch $tie_net
    [$tie findITerm $pin_name] connect $tie_net
    $iterm connect $tie_net
    return
  }
  $iterm connect [cone_net $net]
}
foreach cell $cone_cells {
  lassign $cell name master_name pins
  if {[string match TIE* $master_name]} {
    continue
  }
  set inst [$block findInst [new_name eco_index_ $name]]
  foreach pin $pins {
    lassign $pin pin_name net
    if {[dict exists $tie_nets $net]} {
      join_cone [$inst findITerm $pin_name] $net
    }
  }
}
foreach endpoint $cone_endpoints {
  lassign $endpoint inst_name pin_name net
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no endpoint $inst_name"
  }
  join_cone [$inst findITerm $pin_name] $net
}
note [format "ECO: cells removed %d, added %d (%d tie cells)" [llength $removed_cells] [llength $added_cells] $tie_count]

# Drop nets that the removal left without pins
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# Place each new cell at the mean of the placed pins that it joins, loads and sources alike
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
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Place in passes, so that gates between new ones settle among their placed neighbours
set unplaced $added_cells
for {set pass 0} {$pass < 20 && [llength $unplaced] > 0} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set centre [pin_centre $inst]
    if {$centre eq ""} {
      lappend waiting $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced] > 0} {
  error "ECO: [llength $unplaced] new cells have no placed neighbour"
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $added_cells {
    $inst setLocation {*}[pin_centre $inst]
  }
}

# Hold every other cell in place while the new ones are legalized
proc hold_start_cells {status} {
  set added [dict create]
  foreach inst $::added_cells {
    dict set added [$inst getName] 1
  }
  foreach inst [$::block getInsts] {
    if {[dict exists $added [$inst getName]]} {
      continue
    }
    if {$status eq "LOCKED" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::held $inst
    }
  }
  if {$status eq "PLACED"} {
    foreach inst $::held {
      $inst setPlacementStatus PLACED
    }
    set ::held {}
  }
}
set held {}
hold_start_cells LOCKED
detailed_placement
hold_start_cells PLACED

# Repair only the new logic: every start cell and every net that the change leaves alone is kept from repair,
# while the registers' outputs that feed the new gates may be buffered
estimate_parasitics -placement
index_slack "after placement, estimated"
set kept_cells {}
set kept_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept_cells $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
foreach inst $kept_cells {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# Count the repair's buffers among the new cells, and the nets that they split
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && [lsearch -exact $added_cells $inst] < 0} {
    lappend added_cells $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
hold_start_cells LOCKED
detailed_placement
hold_start_cells PLACED
check_placement -verbose
global_connect

# Route the touched nets, first globally and then in detail, on the partition's layers
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
index_slack "after the global route, estimated"
lassign [timing_endpoints] address_pins dx_pins
report_checks -path_delay max -to $address_pins -group_path_count 1 -digits 1 -fields {slew cap fanout}
note [format "ECO: %d nets routed again" [dict size $touched]]
detailed_route -droute_end_iter 64 -verbose 0 -output_drc $::env(ECO_DRC_REPORT)

# Fill again and connect the supplies of the new cells
filler_placement $fill_masters
global_connect
check_placement

# Compare the placement with the start's
set moved 0
set resized 0
set end_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set end_names $name 1
  if {![dict exists $start_places $name]} {
    continue
  }
  lassign [dict get $start_places $name] location orient master_name
  if {[string match FILLER_* $name]} {
    continue
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
    note "ECO: moved $name"
  }
  if {$master_name ne [[$inst getMaster] getName]} {
    incr resized
    note "ECO: resized $name from $master_name to [[$inst getMaster] getName]"
  }
}
set removed 0
dict for {name place} $start_places {
  if {![dict exists $end_names $name] && ![string match FILLER_* $name]} {
    incr removed
  }
}
if {$removed != [llength $removed_cells]} {
  error "ECO: $removed start cells are gone, but [llength $removed_cells] were removed"
}
note [format "ECO: cells added %d, removed %d, resized %d, moved %d; nets routed again %d" \
  [llength $added_cells] $removed $resized $moved [dict size $touched]]
foreach removed_record $removed_records {
  note "ECO: removed [lindex $removed_record 0] [lindex $removed_record 1]"
}
foreach inst $added_cells {
  set location [$inst getLocation]
  note [format "ECO: added %s %s at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}
close $record

# Write the removed cells as the exceptions of the frozen placement
set exceptions [open $::env(ECO_EXCEPTIONS) w]
puts $exceptions "# Generated by flow/eco/lane_index_map.tcl (make final-lane_1200_eco), do not edit."
puts $exceptions "\[frozen\]"
puts $exceptions "except = \["
foreach removed_record $removed_records {
  puts $exceptions "  \"[string map {\\ \\\\ \" \\\"} [lindex $removed_record 0]]\","
}
puts $exceptions "\]"
puts $exceptions "reason = \"gates of the grade's segment index and dx alignment, removed by the segment map ECO and replaced by the revised index beside the SRAMs\""
close $exceptions

write_db $::env(ECO_ODB)
write_sdc -no_timestamp $::env(ECO_SDC_OUT)
