# Mean clock arrival at the registers

set corner $::env(HANDOFF_CORNER)
puts "Mean clock arrival of $::env(HANDOFF_DB) at the $corner corner"

# Routed database with its extracted parasitics
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# Average each register clock pin's late and early rising arrival, derates and drivers as the constraints set
# them, over every register of the clock. A partition instance of the top is left out, because its clock pin
# lies ahead of its own tree, which the top's tree balances against the top's registers.
set partitions [expr {[info exists ::env(HANDOFF_PARTITIONS)] ? $::env(HANDOFF_PARTITIONS) : {}}]
set output [open $::env(HANDOFF_ARRIVALS) w]
foreach clock [all_clocks] {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $partitions} {
      continue
    }
    set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "no registers on clock [get_name $clock]"
  }
  set mean [expr {$total / $count}]
  puts $output [format "%s %.3f %d" [get_name $clock] $mean $count]
  puts [format "Mean arrival %s %s: %.1f ps over %d register clock pins" [get_name $clock] $corner $mean $count]
}
close $output
