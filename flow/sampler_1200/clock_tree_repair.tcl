# 1.2 GHz top's timing repair behind the clock tree

# Build the partition chains, balance them and repair, as on the compact top
source [file join [file dirname [info script]] .. sampler clock_tree_repair.tcl]

# Pad the hold paths from the core clock's link inputs at the registers that miss hold, one buffer a register
# pix_ready now reaches register inputs late in the top's tree, where its 0 ps minimum leaves hold short, while
# the same net's paths to registers early in the tree are setup-critical. Repair pads the shared net and then
# takes the padding back for setup, so each register that misses hold gets a buffer of its own. The texel
# inputs get the same, and the margin is twice the flow's, since the clock trim after routing moves the top's
# registers by up to 5 ps against the ports.
set hold_buffer BUFx2_ASAP7_75t_R
set margin [expr {2 * $::env(HOLD_SLACK_MARGIN)}]
set link_inputs [get_ports {pix_ready tex_valid tex_data[*]}]
set padded 0
for {set round 1} {$round <= 4} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -from $link_inputs -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  set pins [lsort -unique $pins]
  if {[llength $pins] == 0} {
    break
  }
  foreach pin $pins {
    incr padded
    insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] -buffer_name link_hold_$padded \
      -net_name link_hold_$padded
  }
  estimate_parasitics -placement
  puts "Hold: round $round padded [llength $pins] registers behind the link inputs"
}
detailed_placement
check_placement -verbose
foreach port {pix_ready tex_valid} {
  set worst_hold [get_property [lindex [find_timing_paths -path_delay min -from [get_ports $port]] 0] slack]
  set worst_setup [get_property [lindex [find_timing_paths -path_delay max -from [get_ports $port]] 0] slack]
  puts [format "Hold: %s hold slack %.1f ps, setup slack %.1f ps" $port $worst_hold $worst_setup]
}
set worst_hold [get_property [lindex [find_timing_paths -path_delay min -from [get_ports {tex_data[*]}]] 0] slack]
puts [format "Hold: %d buffers behind the link inputs, tex_data hold slack %.1f ps" $padded $worst_hold]
