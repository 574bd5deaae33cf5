# Paths through the changed luma code bits

foreach library $::env(REPORT_LIBERTY) {
  read_liberty $library
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(REPORT_SPEF)
read_spef $::env(REPORT_SPEF)
set corner $::env(REPORT_CORNER)

# Worst setup and hold through the two merged code bits, which every changed path passes
set nets [get_nets -quiet {luma_code_bit0 luma_code_bit1_inverted}]
if {[llength $nets] != 2} {
  puts "FAIL: the merged code bits are missing from $::env(REPORT_ODB)"
  exit 1
}
foreach check {setup hold} path_delay {max min} {
  set paths [find_timing_paths -path_delay $path_delay -through $nets -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL: no timed $check path through the changed code bits"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "Changed path %s %s: slack %.1f ps, %s to %s" $corner $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay $path_delay -through $nets -group_path_count 1 -digits 1 -fields {slew cap fanout}
}
