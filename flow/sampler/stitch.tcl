# Sampler scan chains

source [file join [file dirname [info script]] ../scripts/scan_cells.tcl]
source [file join [file dirname [info script]] clock_port.tcl]

# Place once without timing, since the pins are fixed and the flow skipped this placement
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Order flops along a serpentine of horizontal bands
proc serpentine {insts} {
  set block [ord::get_db_block]
  set band [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 2}
}

# Thread one chain from its scan_in port to its scan_out port, replacing the feedthrough of the RTL
proc thread_chain {chain insts} {
  set block [ord::get_db_block]
  set last [expr {[llength $insts] - 1}]
  if {[is_synchronizer_first_stage [[lindex $insts $last] getName]]} {
    set insts [lreplace $insts $last-1 $last [lindex $insts $last] [lindex $insts $last-1]]
  }

  # Take the scan_out port off the feedthrough buffer
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$output_port getNet]
  $output_port disconnect
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }

  # Thread the flops
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  $output_port connect $previous
  return [llength $insts]
}

# Part the top's flops by clock, since no chain crosses a domain
set core_flops {}
set config_flops {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_port $inst] {
    clk {lappend core_flops $inst}
    cfg_clk {lappend config_flops $inst}
    default {error "Scan stitch: no clock port behind [$inst getName]"}
  }
}

# Two chains on clk, cut from one serpentine, and one on cfg_clk
set config_chain $::env(CONFIG_SCAN_CHAIN)
set core_chains [lsearch -all -inline -not $::env(TOP_SCAN_CHAINS) $config_chain]
set ordered [serpentine $core_flops]
set total [llength $ordered]
set start 0
set lengths {}
foreach chain $core_chains {
  set index [lsearch $core_chains $chain]
  set end [expr {($index + 1) * $total / [llength $core_chains]}]
  lappend lengths [thread_chain $chain [lrange $ordered $start [expr {$end - 1}]]]
  set start $end
}
lappend lengths [thread_chain $config_chain [serpentine $config_flops]]
puts "Scan stitch: chains [join $::env(TOP_SCAN_CHAINS) {, }] of [join $lengths {, }] flops"
