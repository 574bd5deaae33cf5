# Clock tree report at one corner

foreach library $::env(REPORT_LIBERTY) {
  read_liberty $library
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(REPORT_PARASITICS) eq "extracted"} {
  # Extract in this session and read the parasitics back from the session's own file, so that timing takes
  # them at full precision. The final database's SPEF is written once, by a rule of its own.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(REPORT_SPEF)
  read_spef $::env(REPORT_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set corner $::env(REPORT_CORNER)

# Take the derates off, so that the arrivals are the tree's own
unset_timing_derate

# Print the least, greatest and mean arrival of a set of clock pins
proc report_arrivals {clock corner label pins} {
  if {[llength $pins] == 0} {
    return
  }
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set least [lindex $arrivals 0]
  set greatest [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "Arrival %s %s %-9s %5d pins: min %6.1f, max %6.1f, mean %6.1f, skew %5.1f ps" \
    [get_name $clock] $corner $label [llength $pins] $least $greatest $mean [expr {$greatest - $least}]]
}

# Report registers, clock gates and macros apart for each clock
puts "Clock tree at $corner, rising edge, derates off"
foreach clock [all_clocks] {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {[$master isBlock]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  set gates [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]
  report_arrivals $clock $corner registers $registers
  report_arrivals $clock $corner gates $gates
  report_arrivals $clock $corner macros $macros
}
