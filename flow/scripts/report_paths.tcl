# Named path report at one corner

foreach library $::env(REPORT_LIBERTY) {
  read_liberty $library
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Extract in this session and read the parasitics back from the session's own file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(REPORT_SPEF)
read_spef $::env(REPORT_SPEF)
set corner $::env(REPORT_CORNER)

# Collect the pins of a group: input ports, or the data pins of the registers whose names match
proc group_pins {kind pattern} {
  if {$kind eq "port"} {
    return [get_ports $pattern]
  }
  set pins {}
  foreach cell [get_cells -quiet $pattern] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      set name [get_property $pin lib_pin_name]
      if {$name eq "D" || [string match "addr_in*" $name]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Report each group's worst setup and hold slack: name, from or to, port or register, pattern
set failed 0
foreach group $::env(REPORT_PATHS) {
  lassign [split $group :] name direction kind pattern
  set pins [group_pins $kind $pattern]
  if {[llength $pins] == 0} {
    puts "FAIL: path group $name finds no pin for $pattern"
    incr failed
    continue
  }
  set side [expr {$direction eq "from" ? "-from" : "-to"}]
  foreach check {max min} label {setup hold} {
    set paths [find_timing_paths -path_delay $check $side $pins -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "FAIL: path group $name has no timed $label path"
      incr failed
      continue
    }
    puts [format "Named path %s %s: %s slack %.1f ps, %d pins" $name $corner $label [get_property [lindex $paths 0] slack] [llength $pins]]
    report_checks -path_delay $check $side $pins -group_path_count 1 -fields {slew cap fanout} -digits 1
  }
}
if {$failed} {
  error "$failed path groups not reported"
}
