# Sampler placement report

# Design at the slow corner, partitions by their views
foreach library $::env(SLOW_LIBERTY) {
  read_liberty $library
}
read_db $::env(PLACED_ODB)
read_sdc $::env(DESIGN_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

puts "\n== Setup slack at the slow corner"
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1

puts "\n== Texel distribution to lanes 2 and 3"
report_checks -path_delay max -to [get_pins {u_lane2/texel_* u_lane3/texel_*}] -group_path_count 3 \
  -fields {slew cap fanout} -digits 1

puts "\n== Texel distribution to lanes 0 and 1"
report_checks -path_delay max -to [get_pins {u_lane0/texel_* u_lane1/texel_*}] -group_path_count 1 -digits 1

puts "\n== Lane results into the filter"
report_checks -path_delay max -from [get_pins {u_lane*/result_data*}] -to [get_pins {u_filter/linear*}] \
  -group_path_count 3 -fields {slew cap fanout} -digits 1

puts "\n== Weights and tag into the filter"
report_checks -path_delay max -to [get_pins {u_filter/weight_* u_filter/tag_*}] -group_path_count 1 -digits 1

puts "\n== Texel and pixel links"
report_checks -path_delay max -from [get_ports {tex_valid tex_data[*]}] -group_path_count 1 -digits 1
report_checks -path_delay max -to [get_ports {tex_ready pix_valid pix_data[*]}] -group_path_count 1 -digits 1

puts "\n== Pipeline advance"
report_checks -path_delay max -to [get_pins {u_lane*/advance u_filter/advance}] -group_path_count 1 -digits 1

puts "\n== Area"
report_design_area
