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

# Load the partition at this corner alone
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(ABSTRACT_PARASITICS) eq "extracted"} {
  # Time the routed partition by its tree, with port budgets from the tree's mean arrival
  set ::clock_tree_built 1
  read_sdc $views/${design}_$corner.sdc
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/abstract_$corner.spef
  read_spef $::env(RESULTS_DIR)/abstract_$corner.spef
} else {
  read_sdc $views/${design}_$corner.sdc
  estimate_parasitics -placement
}

# Write the timing view and the outline
puts "Abstract: $corner view of $design from $::env(ABSTRACT_DB)"
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$design.lef
