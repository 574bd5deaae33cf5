# Sampler partition clocks and timing repair behind the clock tree

set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set root_load [lindex [$port_net getITerms] 0]
set root_pin [[$root_load getInst] getName]/[[$root_load getMTerm] getName]

# Build the partition chains and pads in LVT, so that the trim on the routed wires can step each cell either way
set clock_buffer BUFx12f_ASAP7_75t_L
set pad_buffer BUFx2_ASAP7_75t_L
source [file join [file dirname [info script]] clock_measure.tcl]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc center {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Size the cell that drives a pin for the least difference that a command reports
proc tune_driver {pin difference} {
  set cell [get_name [get_cells -of_objects [get_pins [driver_input $pin]]]]
  set best [get_property [get_cells $cell] ref_name]
  set least [expr {abs([uplevel 1 $difference])}]
  foreach master {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
    replace_cell [get_cells $cell] $master
    estimate_parasitics -placement
    if {abs([uplevel 1 $difference]) < $least} {
      set least [expr {abs([uplevel 1 $difference])}]
      set best $master
    }
  }
  replace_cell [get_cells $cell] $best
  estimate_parasitics -placement
  return $best
}

# Hang the partitions' clock pins on a root buffer beside the clock port
lassign [center [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] port_x port_y
foreach pin $::partition_clock_pins {
  [[$block findInst [file dirname $pin]] findITerm clk] connect $port_net
}
insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $::partition_clock_pins] \
  -location [list $port_x [expr {$port_y - 6}]] -buffer_name clock_partition_root -net_name clock_partition_root

# Lead each pin through buffers along the strips and the channel east of the lanes, none over 100 um apart.
# The south row of lanes has its pins on the south strip. Keep the buffers 6 um off the lanes' pin rows:
# at 3 um they crowded the texel wires there, and global routing overflowed.
set channel_x [expr {[microns [[[$block findInst u_lane1] getBBox] xMax]] + 4}]
foreach pin $::partition_clock_pins {
  set inst [$block findInst [file dirname $pin]]
  set name [$inst getName]
  lassign [center [[$inst findITerm clk] getBBox]] pin_x pin_y
  set box [$inst getBBox]
  if {$pin_y > [microns [$box yMax]] - 1} {
    set side_y [expr {$pin_y + 6}]
  } elseif {$pin_y < [microns [$box yMin]] + 1} {
    set side_y [expr {$pin_y - 6}]
  } else {
    set side_y $pin_y
  }
  set stops {}
  set last_x $port_x
  if {$side_y < $port_y - 100 && [info exists ::env(CLOCK_CHAIN_AROUND)]} {
    # Pass the instance named, whose channel has no rows for buffers, with a buffer north and south of it
    set around [[$block findInst $::env(CLOCK_CHAIN_AROUND)] getBBox]
    lappend stops [list $channel_x [expr {[microns [$around yMax]] + 4}]]
    lappend stops [list $channel_x [expr {[microns [$around yMin]] - 4}]]
    lappend stops [list $channel_x $side_y]
    set last_x $channel_x
  } elseif {$side_y < $port_y - 100} {
    for {set y [expr {$port_y - 70}]} {$y > $side_y + 30} {set y [expr {$y - 70}]} {
      lappend stops [list $channel_x $y]
    }
    lappend stops [list $channel_x $side_y]
    set last_x $channel_x
  }
  while {abs($last_x - $pin_x) > 100} {
    set last_x [expr {$last_x > $pin_x ? $last_x - 80 : $last_x + 80}]
    lappend stops [list $last_x $side_y]
  }
  lappend stops [list $pin_x $side_y]

  # Insert from the pin back toward the root, each buffer driving the one after it
  set load $pin
  set index [llength $stops]
  foreach stop [lreverse $stops] {
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $load] -location $stop \
      -buffer_name clock_${name}_$index -net_name clock_${name}_$index
    set load [driver_input $load]
    incr index -1
  }
  puts "Partition clocks: $pin behind [llength $stops] buffers"
}

# Time the clock without derates, as the partitions' own runs report their trees
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement

# Balance every partition's registers and the top's own at one mean arrival at the slow corner. Delay the
# top's tree at its root until it reaches the latest partition, then pad the others at their pins.
read_partition_means
set latest 0.0
foreach pin $::partition_clock_pins {
  set latest [expr {max($latest, [partition_mean $pin])}]
}
set top [register_mean]
puts [format "Partition clocks: top registers at %.1f ps, latest partition at %.1f ps" $top $latest]

# Pad the top's tree at its root
set step 20.0
set index 0
while {$latest - $top > $step / 2 && $index < 30} {
  incr index
  insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins $root_pin] -location [list [expr {$port_x - 2}] [expr {$port_y - 6}]] \
    -buffer_name clock_root_pad_$index -net_name clock_root_pad_$index
  set root_pin [driver_input $root_pin]
  estimate_parasitics -placement
  set previous $top
  set top [register_mean]
  set step [expr {$top - $previous}]
}
if {$index > 0} {
  tune_driver [get_full_name [get_pins -of_objects [get_cells -of_objects [get_pins $root_pin]] -filter "direction == output"]] \
    {expr {[register_mean] - $latest}}
  set top [register_mean]
}
puts [format "Partition clocks: top registers at %.1f ps behind %d pad buffers" $top $index]

# Pad each partition at its pin, each pad a row further from the pin than the last
foreach pin $::partition_clock_pins {
  set name [file dirname $pin]
  set step 20.0
  set index 0
  set load $pin
  lassign [center [[[$block findInst $name] findITerm clk] getBBox]] pin_x pin_y
  while {$top - [partition_mean $pin] > $step / 2 && $index < 30} {
    incr index
    set previous [partition_mean $pin]
    lassign [center [[$block findInst [get_name [get_cells -of_objects [get_pins [driver_input $load]]]]] getBBox]] x y
    set y [expr {$y + ($y > $pin_y ? 1.08 : -1.08)}]
    insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins $load] -location [list $x $y] \
      -buffer_name clock_${name}_pad_$index -net_name clock_${name}_pad_$index
    set load [driver_input $load]
    estimate_parasitics -placement
    set step [expr {[partition_mean $pin] - $previous}]
  }
  tune_driver $pin {expr {[partition_mean $pin] - $top}}
  puts [format "Partition clocks: %s at %.1f ps, its registers at %.1f ps, %+.1f ps from the top's, %d pad buffers" \
    $pin [arrival $pin] [partition_mean $pin] [expr {[partition_mean $pin] - $top}] $index]
}

# Keep repair off the chains and pads
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
global_connect
detailed_placement

source [file join [file dirname [info script]] ../scripts/clock_tree_repair.tcl]
