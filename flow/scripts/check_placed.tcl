# Placed partition check

foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Read the constraints, keeping the warnings of names that match nothing
puts "Check: every name in $::env(CHECK_SDC) matches"
utl::teeStringBegin
set read_failed [catch {read_sdc $::env(CHECK_SDC)} message]
set sdc_log [utl::teeStringEnd]
if {$read_failed} {
  fail "constraints not read: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[string match "*not found*" $line]} {
    fail "unmatched constraint: $line"
  } elseif {[string match "*WARNING*" $line]} {
    fail "constraint without effect: $line"
  }
}

# Find ports without delays, unclocked registers and unconstrained endpoints
puts "Check: the constraints time every port and endpoint"
utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> text]} {
    fail "unconstrained: $text"
  }
}

# Check the cell placement
puts "Check: legal placement"
if {[catch {check_placement -verbose} message]} {
  fail "illegal placement: $message"
}

# Check the macros: fixed, inside the core and clear of each other
puts "Check: macros fixed inside the core and clear of each other"
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name reaches outside the core"
  }
  foreach other $macros {
    if {[overlap $box [$other getBBox]]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Check that each supply net is one connected grid
foreach net_name {VDD VSS} {
  puts "Check: supply grid of $net_name"
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    fail "supply net $net_name is missing or not special"
    continue
  }
  if {[catch {check_power_grid -net $net_name} message]} {
    fail "supply grid of $net_name: $message"
  }
}

# Check that every supply pin of every instance is on a supply net of its kind
puts "Check: supply pins of every instance"
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose] > 0} {
  fail "supply pins not on a supply net: [llength $loose], first [lrange $loose 0 4]"
}

if {$failures > 0} {
  puts "Placed check: $failures failed"
  exit 1
}
puts "Placed check: passed"
