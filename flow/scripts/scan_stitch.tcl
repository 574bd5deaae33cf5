# Scan chain stitching

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Chains follow the scan ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count != $::env(SCAN_CHAINS)} {
  error "Scan stitch: $chain_count scan_in ports, $::env(SCAN_CHAINS) chains planned"
}

# Order the scan flops along a serpentine of horizontal bands
set band [expr {round(5.4 * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {($y - [$core yMin]) / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key [$inst getName]]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set names [lmap flop $flops {lindex $flop 2}]

# Cut the order into chains of nearly equal length
set total [llength $names]
set start 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count}]
  set members [lrange $names $start [expr {$end - 1}]]
  set start $end

  # Keep a first synchronizer stage off the chain's end
  set last [expr {[llength $members] - 1}]
  if {[is_synchronizer_first_stage [lindex $members $last]]} {
    set members [lreplace $members $last-1 $last [lindex $members $last] [lindex $members $last-1]]
  }

  # Thread the chain from its scan_in port to its scan_out port
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$port getName]]
    $port connect $previous
  }
  foreach name $members {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${name}_scan"]
      $output connect $previous
    }
  }

  # Take the port off its tie cell and onto the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  foreach iterm [$old_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match "TIE*" [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  $port disconnect
  $port connect $previous
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  lappend lengths [llength $members]
}
puts "Scan stitch: $total flops in $chain_count chains of [join $lengths {, }]"
