# Sampler clock arrivals

source [file join [file dirname [info script]] partition_folder.tcl]

# Name the input pin of the cell that drives a pin's net
proc driver_input {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  get_full_name [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
}

proc arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# Mean arrival at the top's own registers
proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {![$master isBlock]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  expr {$total / $count}
}

# Read a partition's mean register arrival at a corner from its own routed run
proc internal_mean {master corner} {
  set report [open $::env(PARTITION_BUILD)/[partition_folder $master]/final_tree.$corner]
  set text [read $report]
  close $report
  if {![regexp "Arrival clk $corner registers +\\d+ pins: min +\[-\\d.\]+, max +\[-\\d.\]+, mean +(\[-\\d.\]+)" $text -> mean]} {
    error "Clock arrivals: no register arrival at $corner in the $master tree report"
  }
  return $mean
}

# Read the mean register arrival inside each partition at the slow corner, by its clock pin
proc read_partition_means {} {
  set ::partition_means {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set ::partition_means [$inst getName]/clk [internal_mean [[$inst getMaster] getName] SS]
    }
  }
  dict keys $::partition_means
}

# Mean arrival at a partition's registers, its pin's arrival and the mean inside
proc partition_mean {pin} {
  expr {[arrival $pin] + [dict get $::partition_means $pin]}
}
