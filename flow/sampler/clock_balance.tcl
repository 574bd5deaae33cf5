# Sampler partition clock balance on the routed wires

# Time the routed clock in a session of its own, since an extraction here would drop the router's patches
set ::env(TRIM_ODB) $::env(RESULTS_DIR)/5_2_trim.odb
set ::env(TRIM_SWAPS) $::env(RESULTS_DIR)/5_2_trim.tcl
write_db $::env(TRIM_ODB)
exec $::env(OPENROAD_EXE) -no_splash -threads $::env(NUM_CORES) -exit [file join [file dirname [info script]] clock_trim.tcl] \
  >@ stdout 2>@ stderr

# Apply the swaps that the session chose
source $::env(TRIM_SWAPS)
file delete $::env(TRIM_ODB)
