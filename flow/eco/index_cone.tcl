# Index logic of the revised lane

# Read the synthesized revised lane
foreach lef $::env(CONE_LEF) {
  read_lef $lef
}
foreach library $::env(CONE_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CONE_NETLIST)
link_design lane

set block [ord::get_db_block]
source [file join [file dirname [info script]] cone.tcl]

# Trace the index cone of every channel back to the registers and ports
set endpoints [index_endpoints $block]
set cells [cone_cells $endpoints]
puts [format "Cone: %d endpoints, %d cells" [llength $endpoints] [llength $cells]]

# Write the cells, their connections and where each net comes from
set out [open $::env(CONE_OUT) w]
puts $out "# Index cone of [file tail $::env(CONE_NETLIST)], written by flow/eco/index_cone.tcl"
set cell_set [dict create]
foreach inst $cells {
  dict set cell_set [$inst getName] 1
}
set nets [dict create]
foreach inst [lsort -command compare_names $cells] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lappend pins [list [[$iterm getMTerm] getName] [$net getName]]
    dict set nets [$net getName] $net
  }
  puts $out [list cone_cell [$inst getName] [[$inst getMaster] getName] $pins]
}

# A net that no cone cell drives comes from a register, an SRAM or a port of the lane
dict for {name net} $nets {
  set driver [net_driver $net]
  if {$driver eq ""} {
    error "Cone: net $name has no driver"
  }
  lassign $driver kind inst_name pin_name
  if {$kind eq "pin" && [dict exists $cell_set $inst_name]} {
    continue
  }
  puts $out [list cone_source $name $kind $inst_name $pin_name]
}
foreach endpoint $endpoints {
  set net [$endpoint getNet]
  puts $out [list cone_endpoint [[$endpoint getInst] getName] [[$endpoint getMTerm] getName] [$net getName]]
  if {![dict exists $nets [$net getName]]} {
    set driver [net_driver $net]
    lassign $driver kind inst_name pin_name
    puts $out [list cone_source [$net getName] $kind $inst_name $pin_name]
  }
}
close $out
puts "Cone: wrote $::env(CONE_OUT)"
