# Timing report at one corner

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
  estimate_parasitics -$::env(REPORT_PARASITICS)
}
set corner $::env(REPORT_CORNER)

# Setup and hold
puts "\n== Setup and hold at $corner"
puts [format "Setup %s: WNS %.1f ps, TNS %.1f ps" $corner [expr {min(0.0, [worst_slack -max])}] [total_negative_slack -max]]
puts [format "Hold %s: WNS %.1f ps, TNS %.1f ps" $corner [expr {min(0.0, [worst_slack -min])}] [total_negative_slack -min]]
puts [format "Worst slack %s: setup %.1f ps, hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1

# Index cycle, from the matrix result to the SRAM address, against its bound of the period less the reserve
set address_pins {}
foreach cell [get_cells -quiet -filter "ref_name == fakeram7_128x64"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[string match "addr_in*" [get_property $pin lib_pin_name]]} {
      lappend address_pins $pin
    }
  }
}
if {[llength $address_pins]} {
  puts "\n== Index cycle at $corner"
  set index_slack [get_property [lindex $address_pins 0] slack_max]
  foreach pin $address_pins {
    set index_slack [expr {min($index_slack, [get_property $pin slack_max])}]
  }
  puts [format "Index %s: slack %.1f ps against the bound" $corner $index_slack]
  report_checks -path_delay max -to $address_pins -group_path_count 1 -fields {slew cap fanout} -digits 1
  puts "\n== Hold into the SRAMs at $corner"
  report_checks -path_delay min -to [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_128x64"]] \
    -group_path_count 1 -digits 1
}

# Overflow of the last global route and violations left by the detailed route
if {[info exists ::env(REPORT_ROUTE_LOG)]} {
  set overflow "not reported"
  set log [open $::env(REPORT_ROUTE_LOG)]
  foreach line [split [read $log] "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+(\d+) /\s+(\d+) /\s+(\d+)} $line -> horizontal vertical total]} {
      set overflow "$horizontal horizontal, $vertical vertical, $total total"
    }
  }
  close $log
  puts "Overflow: $overflow"
  set violations "not reported"
  set log [open $::env(REPORT_DETAIL_LOG)]
  foreach line [split [read $log] "\n"] {
    regexp {Number of violations = (\d+)} $line -> violations
  }
  close $log
  puts "Router violations: $violations"
}
