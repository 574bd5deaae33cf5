# Placement report

# Design at the slow corner
foreach library $::env(SLOW_LIBERTY) {
  read_liberty $library
}
read_db $::env(PLACED_ODB)
read_sdc $::env(DESIGN_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Setup slack
puts "\n== Setup slack at the slow corner"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1

# Index cycle, from the matrix result to the SRAM address
set address_pins {}
foreach cell [get_cells -filter "ref_name == fakeram7_128x64"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[string match "addr_in*" [get_property $pin lib_pin_name]]} {
      lappend address_pins $pin
    }
  }
}
if {[llength $address_pins]} {
  puts "\n== Index cycle"
  report_checks -path_delay max -to $address_pins -group_path_count 3 -fields {slew cap fanout} -digits 1
}

# Utilization and threshold voltage mix
puts "\n== Area"
report_design_area
set block [ord::get_db_block]
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
    dict incr counts $flavour
    incr cells
  }
}
dict for {flavour count} $counts {
  puts [format "Cells %-2s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

# Density overflow and routing estimate of the last global placement
puts "\n== Global placement"
set log [open $::env(PLACE_LOG)]
foreach line [split [read $log] "\n"] {
  if {[regexp {GPL-(0047|1019)} $line]} {
    puts $line
  }
}
close $log

# Write the placed design for the checks and the picture
write_def $::env(PLACED_DEF)
