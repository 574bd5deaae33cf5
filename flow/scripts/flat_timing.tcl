# Flat timing across the hierarchy

set check $::env(FLAT_CHECK)
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set path_delay [expr {$check eq "setup" ? "max" : "min"}]
puts "Flat timing: $check at the $corner corner in $mode mode"

# Design from every level's netlist, linked with its hierarchy
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)

# Take the timer settings that match sign-off
source $::env(ROUTER_FLAT_TIMING)

# Parasitics of each level, a partition's at each of its instances
foreach {instance spef} $::env(FLAT_PARASITICS) {
  if {$instance eq "top"} {
    puts "Parasitics: $spef"
    read_spef $spef
  } else {
    puts "Parasitics: $spef at $instance"
    read_spef -path $instance $spef
  }
}

# Read the constraints once the parasitics are in, so that with clock trees the port budgets count from
# the mean clock arrival at the registers, as at sign-off
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "Clocks: $::env(FLAT_CLOCKS)"

# Worst paths overall and across each boundary
puts "\n== Worst $check paths"
report_checks -path_delay $path_delay -group_path_count 3 -digits 1

set boundaries {
  "texel distribution" {u_lane*/texel_*}
  "configuration to the lanes" {u_lane*/config_valid u_lane*/config_command* u_lane*/config_address*
    u_lane*/config_select* u_lane*/config_data*}
  "lane results to the filter" {u_lane*/result_data*}
  "lane status and read data" {u_lane*/config_status* u_lane*/config_read_data*}
  "weights and tag to the filter" {u_filter/weight_* u_filter/tag_data*}
  "filter pixels" {u_filter/pixel_*}
  "advance" {u_lane*/advance u_filter/advance}
  "partition resets" {u_lane*/rst_n u_filter/rst_n}
}

# The chains cross each boundary only while they shift
if {$mode eq "shift"} {
  lappend boundaries "scan chains into the partitions" {u_lane*/scan_in* u_filter/scan_in*}
  lappend boundaries "scan chains out of the partitions" {u_lane*/scan_out* u_filter/scan_out*}
}

# Return the path of least slack among paths
proc worst_path {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

set failures 0
foreach {name patterns} $boundaries {
  set pins [get_pins -quiet $patterns]
  if {[llength $pins] == 0} {
    puts "FAIL: no pins for $name"
    incr failures
    continue
  }
  set path [worst_path [find_timing_paths -path_delay $path_delay -through $pins -group_path_count 1]]
  if {$path eq ""} {
    puts "FAIL: no timed path through $name"
    incr failures
    continue
  }
  set slack [get_property $path slack]
  puts [format "Boundary %-34s %-5s %-4s %s slack %8.1f ps, %s to %s" $name $mode $corner $check $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    incr failures
    puts "\n== $name"
    report_checks -path_delay $path_delay -through $pins -group_path_count 1 -digits 1 -fields {slew cap fanout}
  }
}

# Enable of the filter's first-stage clock gate and its copies, which comes straight from an input pin
set gate_pins [get_pins -quiet {u_filter/*g_stage_gate?1?*u_icg/ENA}]
if {[llength $gate_pins] == 0} {
  puts "FAIL: no enable pins of the filter's first-stage clock gate"
  incr failures
} else {
  set path [worst_path [find_timing_paths -path_delay $path_delay -through $gate_pins -group_path_count 1]]
  if {$path ne ""} {
    puts [format "Gate %-38s %-5s %-4s %s slack %8.1f ps over %d enable pins, %s to %s" "filter first-stage clock gate" \
      $mode $corner $check [get_property $path slack] [llength $gate_pins] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  } else {
    puts [format "Gate %-38s %-5s %-4s %s no timed path over %d enable pins" "filter first-stage clock gate" \
      $mode $corner $check [llength $gate_pins]]
  }
}

# Worst slack of the whole design
set path [worst_path [find_timing_paths -path_delay $path_delay -group_path_count 1]]
if {$path eq ""} {
  puts "FAIL: no timed path"
  exit 1
}
set worst [get_property $path slack]
puts [format "Worst %s slack of the whole design %.1f ps in %s mode at the %s corner" $check $worst $mode $corner]
if {$worst < 0} {
  incr failures
}
if {$failures > 0} {
  puts "Flat timing: $check $mode $corner FAIL"
  exit 1
}
puts "Flat timing: $check $mode $corner PASS"
