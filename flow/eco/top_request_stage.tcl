# Request synchronizer stages from spare flip-flops

# Read the revision's top with its extracted parasitics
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

# Return the centre of an instance in database units
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the port at the root of a clock pin's net, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "ECO: clock net [$net getName] has no driver"
    }
    set next ""
    foreach pin_name {A CLK} {
      set iterm [$driver findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      error "ECO: clock driver [$driver getName] has no clock input"
    }
    set net $next
  }
  error "ECO: clock net [$net getName] has no root within 64 cells"
}

set stages_added $::env(ECO_STAGES_ADDED)
set first [instance {u_config.u_request_synchronizer.stage1$_DFF_P_}]
set last [instance {u_config.u_request_synchronizer.stage2$_DFF_P_}]
set clock [clock_root [pin_net $last CLK]]
note "ECO: request synchronizer from 2 to [expr {2 + $stages_added}] stages, on [file tail $::env(ECO_START_ODB)]"
note "ECO: last stage [$last getName] on clock $clock"

# Report the setup and hold slack into a data pin, and the stage's resolution time, which is the setup slack
proc stage_slack {label pin_name} {
  set pin [get_pins $pin_name]
  foreach delay {max min} check {setup hold} {
    set path [lindex [find_timing_paths -path_delay $delay -to $pin -group_path_count 1] 0]
    if {$path eq ""} {
      error "ECO: no timed $check path into $pin_name"
    }
    note [format "Stage %s: %s slack %.1f ps from %s to %s" $label $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] $pin_name]
  }
}

# Report the worst setup and hold paths from the last stage through its functional loads
proc load_slack {label inst loads} {
  set pin [get_pins "[$inst getName]/CLK"]
  set through [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  foreach delay {max min} check {setup hold} {
    set path [lindex [find_timing_paths -path_delay $delay -from $pin -through $through -group_path_count 1] 0]
    if {$path eq ""} {
      error "ECO: no timed $check path from [$inst getName]"
    }
    note [format "Loads %s: %s slack %.1f ps from %s to %s" $label $check [get_property $path slack] \
      [$inst getName] [get_full_name [get_property $path endpoint]]]
  }
}

# Report setup and hold into the copy gate's enable
proc gate_slack {label} {
  set pin [get_pins {u_config.u_copy_gate.u_icg/ENA}]
  foreach delay {max min} check {setup hold} {
    set path [lindex [find_timing_paths -path_delay $delay -to $pin -group_path_count 1] 0]
    if {$path eq ""} {
      error "ECO: no timed $check path into the copy gate's enable"
    }
    note [format "Copy gate %s: %s slack %.1f ps from %s" $label $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
  }
}

# Tell whether a load is a scan input, directly or through buffers
proc scan_link {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![scan_link $load]} {
      return 0
    }
  }
  return 1
}

# Loads of the last stage, apart from the scan input that follows it on its chain
set output [pin_net $last QN]
set loads {}
foreach iterm [$output getITerms] {
  if {[$iterm getInst] eq $last} {
    continue
  }
  if {[scan_link $iterm]} {
    note "ECO: [$output getName] keeps the scan link to [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    continue
  }
  lappend loads $iterm
}
note "ECO: [llength $loads] loads on [$output getName]: [join [lmap iterm $loads {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] { }]"

stage_slack "2 before" "[$last getName]/D"
load_slack "before" $last $loads
gate_slack "before"

# Keep the start's placement to show afterwards that no cell moved
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Return the nearest spare of a kind whose input is still on its cluster's tie, on the given clock for a flop
proc nearest_spare {kind from used clock_name} {
  lassign [centre $from] from_x from_y
  set best ""
  set best_distance -1
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_\[0-9\]+_${kind}_\[0-9\]+\$" $name] || [lsearch -exact $used $name] >= 0} {
      continue
    }
    set input [expr {$kind eq "flop" ? "D" : "A"}]
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL" || ![string match "spare_*_tie_low" [$net getName]]} {
      continue
    }
    if {$kind eq "flop" && [clock_root [pin_net $inst CLK]] ne $clock_name} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no tied spare $kind is left"
  }
  return [list $best [expr {$best_distance / double($::dbu)}]]
}

# Chain the new stages. Each spare flip-flop gives only QN, so a spare inverter on its D keeps every stage
# holding the request in true polarity, as the first two do, and the last one drives the old loads directly.
set used {}
set touched [list $output]
set shrunk [list $output]
set previous $last
for {set stage 3} {$stage < 3 + $stages_added} {incr stage} {
  lassign [nearest_spare flop $previous $used $clock] flop flop_distance
  lappend used [$flop getName]
  lassign [nearest_spare inv $flop $used $clock] inverter inverter_distance
  lappend used [$inverter getName]
  note [format "ECO: stage %d is %s (%s), %.1f um from %s, with %s (%s) %.1f um from it" $stage [$flop getName] \
    [[$flop getMaster] getName] $flop_distance [$previous getName] [$inverter getName] \
    [[$inverter getMaster] getName] $inverter_distance]

  # Take both spares off their tie
  set tie [pin_net $flop D]
  foreach net [list $tie [pin_net $inverter A]] {
    $net setDoNotTouch 0
    lappend touched $net
    lappend shrunk $net
  }
  $flop setDoNotTouch 0
  $inverter setDoNotTouch 0
  [$flop findITerm D] disconnect
  [$inverter findITerm A] disconnect

  # Feed the spare from the stage before it
  [$inverter findITerm A] connect [pin_net $previous QN]
  set data [odb::dbNet_create $block "request_stage${stage}_d"]
  [$inverter findITerm Y] connect $data
  [$flop findITerm D] connect $data
  lappend touched $data [pin_net $flop QN]
  $flop setDoNotTouch 1
  $inverter setDoNotTouch 1
  foreach net [list $tie] {
    $net setDoNotTouch 1
  }
  set previous $flop
}

# Drive the old loads from the last new stage
set new_output [pin_net $previous QN]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $new_output
}
note "ECO: [llength $loads] loads moved to [$new_output getName] of [$previous getName]"

# Route the changed nets afresh on M2 to M4, with pin access on M1. The global route's guides keep the
# detailed router below V4, and the sign-off's frozen check compares every layer from V4 up with the start.
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
for {set stage 3} {$stage < 3 + $stages_added} {incr stage} {
  stage_slack "$stage after the global route, estimated" "[lindex $used [expr {2 * ($stage - 3)}]]/D"
}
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
note [format "ECO: spares used %d, cells added 0, removed %d, resized %d, moved %d; nets routed again %d" \
  [llength $used] $removed $resized $moved [llength $touched]]
note "ECO: used spares [join $used { }]"
note "ECO: nets routed again [join [lmap net $touched {$net getName}] { }]"
close $record

write_db $::env(ECO_ODB)
write_sdc -no_timestamp $::env(ECO_SDC_OUT)
