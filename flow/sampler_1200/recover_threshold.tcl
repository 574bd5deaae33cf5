# 1.2 GHz top's threshold recovery after global routing

# Count the top's SLVT cells among its standard cells
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match "TAPCELL*" [$master getName]] || [string match "FILLER*" [$master getName]]} {
      continue
    }
    incr cells
    if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
      incr slvt
    }
  }
  expr {100.0 * $slvt / $cells}
}

# Give spare setup slack back for power, keeping the flow's setup margin
# At 833 ps the setup repair leaves SLVT buffers on the long strip and channel wires, 29.6% of the top's cells
# against the 28% limit. The recovery takes cells to higher thresholds and smaller sizes and removes buffers
# that the margin does not need. The detailed router routes the nets that it changed after the guides.
puts [format "Thresholds: SLVT %.1f%% of the top's cells before recovery" [slvt_share]]
estimate_parasitics -global_routing
repair_timing -recover_power 100 -setup_margin $::env(SETUP_SLACK_MARGIN) -match_cell_footprint -verbose
puts [format "Thresholds: SLVT %.1f%% of the top's cells after recovery" [slvt_share]]
puts [format "Thresholds: worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]
