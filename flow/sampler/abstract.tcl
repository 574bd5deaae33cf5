# Partition views for the top

source $::env(SCRIPTS_DIR)/util.tcl
set design $::env(DESIGN_NAME)
set corner $::env(ABSTRACT_CORNER)
set views $::env(ABSTRACT_DIR)
file mkdir $views

# Put a view that was written under its temporary name in place, but only where its content differs. A view
# rebuilt alike then keeps its time stamp, so that the levels that read it are not rebuilt.
proc put_view {path} {
  if {![catch {exec cmp -s $path.new $path}]} {
    file delete $path.new
    puts "Abstract: $path unchanged"
  } else {
    file rename -force $path.new $path
    puts "Abstract: wrote $path"
  }
}

# Copy the constraints without the port drivers, which the timing model would count into every arc
set original [open $::env(SDC_FILE)]
set copy [open $views/${design}_$corner.sdc.new w]
foreach line [split [read $original] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $original
close $copy
put_view $views/${design}_$corner.sdc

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
  # Read the parasitics back from the path they were written to, where the router takes them as extracted,
  # at full precision. Read from another path, they are parsed from the file's rounded values, and the
  # timing model changes.
  write_spef $::env(RESULTS_DIR)/abstract_$corner.spef
  read_spef $::env(RESULTS_DIR)/abstract_$corner.spef
} else {
  read_sdc $views/${design}_$corner.sdc
  estimate_parasitics -placement
}

# Write the timing view
puts "Abstract: $corner view of $design from $::env(ABSTRACT_DB)"
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib.new
put_view $views/${design}_$corner.lib

# Write the outline in the one session that the rules name for it, so that no other corner rewrites it
# while a top reads it. The outline view, which a top's flow reads, blocks the whole outline on every layer
# that the level uses, so that the top routes over a partition only above it. The hand-off abstract opens
# the floorplan's keep-out regions and shows the level's own shapes there, reading the hand-off abstracts
# of the partitions that reach into them.
if {$::env(ABSTRACT_LEF)} {
  source [file join [file dirname [info script]] .. scripts open_abstract.tcl]
  write_abstract_lef -bloat_occupied_layers $views/$design.lef.new
  write_open_abstract $views/$design.lef.new $views/${design}_handoff.lef.new $::env(ABSTRACT_PARTITION_LEFS)
  put_view $views/$design.lef
  put_view $views/${design}_handoff.lef
}
