# Sampler partition boundaries at one corner

source [file join [file dirname [info script]] partition_folder.tcl]

foreach library $::env(REPORT_LIBERTY) {
  read_liberty $library
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(REPORT_PARASITICS) eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef $::env(REPORT_DIR)/balance_$::env(REPORT_CORNER).spef
  write_spef $spef
  read_spef $spef
} elseif {$::env(REPORT_PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set corner $::env(REPORT_CORNER)
set block [ord::get_db_block]

# Take the derates off, so that the arrivals are the tree's own
unset_timing_derate

# Mean of the top's own register arrivals
set total 0.0
set count 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  if {![$master isBlock]} {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
}
set top [expr {$total / $count}]
puts [format "Balance %s top      registers %6.1f ps" $corner $top]

# Each partition: arrival at its pin and the mean register arrival behind it, from its own run at this corner
set worst 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set report [open $::env(PARTITION_BUILD)/[partition_folder [$master getName]]/final_tree.$corner]
  set text [read $report]
  close $report
  if {![regexp "Arrival clk $corner registers +\\d+ pins: min +\[-\\d.\]+, max +\[-\\d.\]+, mean +(\[-\\d.\]+)" $text -> inside]} {
    error "Balance: no register arrival at $corner in the [$master getName] tree report"
  }
  set pin [get_pins [$inst getName]/clk]
  set arrival [get_property $pin arrival_max_rise]
  set mean [expr {$arrival + $inside}]
  set worst [expr {max($worst, abs($mean - $top))}]
  puts [format "Balance %s %-8s pin %6.1f + inside %6.1f = registers %6.1f ps, %+6.1f ps from the top's" \
    $corner [$inst getName] $arrival $inside $mean [expr {$mean - $top}]]
}
puts [format "Balance %s: worst difference %.1f ps" $corner $worst]

# Where the configuration clock reaches, against the west strip that ends at the lanes' west edge
set west [expr {[[[$block findInst u_lane0] getBBox] xMin] / double([$block getDbUnitsPerMicron])}]
set reach 0.0
foreach pin [all_registers -clock [get_clocks cfg_clk] -clock_pins] {
  set inst [$block findInst [get_name [get_cells -of_objects $pin]]]
  set reach [expr {max($reach, [[$inst getBBox] xMax] / double([$block getDbUnitsPerMicron]))}]
}
puts [format "Balance %s: cfg_clk registers reach x = %.1f um, the west strip ends at %.1f um" $corner $reach $west]

# Worst paths into and out of each partition, with the derates back on
read_sdc $::env(REPORT_SDC)
proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  format %.1f [get_property [lindex $paths 0] slack]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  puts [format "Boundary %s %-8s into: setup %s, hold %s ps; out of: setup %s, hold %s ps" $corner [$inst getName] \
    [worst max -to $cell] [worst min -to $cell] [worst max -from $cell] [worst min -from $cell]]
}
puts "\n== Worst boundary paths at $corner"
set partitions [get_cells -filter "is_hierarchical == false" {u_lane* u_filter}]
report_checks -path_delay max -to $partitions -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -from $partitions -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -to $partitions -group_path_count 1 -digits 1
report_checks -path_delay min -from $partitions -group_path_count 1 -digits 1
