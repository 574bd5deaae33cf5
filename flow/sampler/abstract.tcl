# Partition views for the top

source $::env(SCRIPTS_DIR)/util.tcl
set design $::env(DESIGN_NAME)
set corner $::env(ABSTRACT_CORNER)
set views $::env(ABSTRACT_DIR)
file mkdir $views

# Copy the constraints without the port drivers, which the timing model would count into every arc
set original [open $::env(SDC_FILE)]
set copy [open $views/${design}_$corner.sdc w]
foreach line [split [read $original] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $original
close $copy

# Load the placed partition at this corner alone
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_DB)
read_sdc $views/${design}_$corner.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the timing view and the outline
puts "Abstract: $corner view of $design"
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$design.lef
