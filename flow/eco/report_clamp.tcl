# Paths through the clamp of the revised lane

foreach library $::env(REPORT_LIBERTY) {
  read_liberty $library
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(REPORT_ODB)].spef
set corner $::env(REPORT_CORNER)

# Worst setup and hold through the clamp gates, to every endpoint that they reach
set clamp_pins [get_pins -quiet clamp_*/Y]
if {[llength $clamp_pins] == 0} {
  puts "FAIL: no clamp gates in $::env(REPORT_ODB)"
  exit 1
}
foreach check {setup hold} path_delay {max min} {
  set paths [find_timing_paths -path_delay $path_delay -through $clamp_pins -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL: no timed $check path through the clamp"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "Clamp %s %s: slack %.1f ps over %d gates, %s to %s" $corner $check [get_property $path slack] \
    [llength $clamp_pins] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay $path_delay -through $clamp_pins -group_path_count 1 -digits 1
}

# Worst setup into the dx registers, the index cycle's other endpoints
set dx_pins [get_pins -quiet {*u_index.dx*/D}]
if {[llength $dx_pins]} {
  set path [lindex [find_timing_paths -path_delay max -to $dx_pins -group_path_count 1] 0]
  puts [format "Clamp %s dx registers: setup slack %.1f ps over %d registers" $corner [get_property $path slack] [llength $dx_pins]]
} else {
  puts "FAIL: no dx registers found"
  exit 1
}
