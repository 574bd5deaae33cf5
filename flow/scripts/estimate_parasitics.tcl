# Placement parasitics

foreach library $::env(ESTIMATE_LIBERTY) {
  read_liberty $library
}
read_db $::env(ESTIMATE_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
puts "Parasitics estimated from the placement into $::env(ESTIMATE_SPEF)"
