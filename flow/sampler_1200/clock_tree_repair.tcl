# 1.2 GHz top's timing repair behind the clock tree

# Build the partition chains, balance them and repair, as on the compact top
source [file join [file dirname [info script]] .. sampler clock_tree_repair.tcl]

# Pad the hold paths from pix_ready at the registers that miss hold, one buffer at a time
# pix_ready now reaches register inputs late in the top's tree, where its 0 ps minimum leaves hold short, while
# the same net's paths to registers early in the tree are setup-critical. Repair pads the shared net and
# then takes the padding back for setup, so each register that misses hold gets a buffer of its own.
set hold_buffer BUFx2_ASAP7_75t_R
set margin $::env(HOLD_SLACK_MARGIN)
set padded 0
for {set round 1} {$round <= 4} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -from [get_ports pix_ready] -group_path_count 500 \
                  -endpoint_path_count 1 -slack_max $margin] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  if {[llength $pins] == 0} {
    break
  }
  foreach pin [lsort -unique $pins] {
    incr padded
    insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] -buffer_name pix_ready_hold_$padded \
      -net_name pix_ready_hold_$padded
  }
  estimate_parasitics -placement
  puts "Hold: round $round padded [llength [lsort -unique $pins]] registers behind pix_ready"
}
detailed_placement
check_placement -verbose
set worst_hold [get_property [lindex [find_timing_paths -path_delay min -from [get_ports pix_ready]] 0] slack]
set worst_setup [get_property [lindex [find_timing_paths -path_delay max -from [get_ports pix_ready]] 0] slack]
puts [format "Hold: %d buffers behind pix_ready, hold slack %.1f ps, setup slack %.1f ps" $padded $worst_hold $worst_setup]
