# Placed netlist

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
write_verilog $::env(PLACED_NETLIST)

# Drop the physical-only cells, which carry no logic
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_cells [$master getName]
    }
  }
}

# Write a copy without the scan outputs, which the RTL ties low and the chains drive here
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical_cells $::env(COMPARED_NETLIST)
puts "Netlists: [llength $physical_cells] physical-only masters left out of the compared copy"
