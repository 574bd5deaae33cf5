# Flat timing across the hierarchy

set check $::env(FLAT_CHECK)
set path_delay [expr {$check eq "setup" ? "max" : "min"}]
puts "Flat timing: $check at the $::env(FLAT_CORNER) corner"

# Design from every level's netlist, linked with its hierarchy
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)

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
  puts [format "Boundary %-32s %s slack %8.1f ps, %s to %s" $name $check $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    incr failures
    puts "\n== $name"
    report_checks -path_delay $path_delay -through $pins -group_path_count 1 -digits 1 -fields {slew cap fanout}
  }
}

# Worst slack of the whole design
set path [worst_path [find_timing_paths -path_delay $path_delay -group_path_count 1]]
if {$path eq ""} {
  puts "FAIL: no timed path"
  exit 1
}
set worst [get_property $path slack]
puts [format "Worst %s slack of the whole design %.1f ps" $check $worst]
if {$worst < 0} {
  incr failures
}
if {$failures > 0} {
  puts "Flat timing: $check FAIL"
  exit 1
}
puts "Flat timing: $check PASS"
