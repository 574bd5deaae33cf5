# Layout for the floorplan checks

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Leave out fillers and decaps, which the utilization would count as logic
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Layout for the checks: $removed fillers and decaps left out"
write_def $::env(CHECK_DEF)
