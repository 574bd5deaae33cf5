# Hand-off abstract in a fresh session

set level $::env(READ_LEVEL)
puts "Reading the abstract of $level"
foreach path [list $::env(READ_TECH_LEF) $::env(READ_LEF) {*}$::env(READ_LIBERTY)] {
  if {![file readable $path] || [file size $path] == 0} {
    puts "FAIL: $path is missing or empty"
    exit 1
  }
}

read_lef $::env(READ_TECH_LEF)
read_lef $::env(READ_LEF)

# Signal pins of the abstract
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL" || $master eq ""} {
  puts "FAIL: no macro $level in $::env(READ_LEF)"
  exit 1
}
set abstract_pins {}
foreach terminal [$master getMTerms] {
  if {[$terminal getSigType] ni {POWER GROUND}} {
    lappend abstract_pins [$terminal getName]
  }
}

# Compare them with the pins of each Liberty view
set failures 0
set cells {}
foreach library $::env(READ_LIBERTY) {
  read_liberty $library
  set cell {}
  foreach candidate [get_lib_cells */$level] {
    if {$candidate ni $cells} {
      lappend cell $candidate
    }
  }
  lappend cells {*}$cell
  if {[llength $cell] != 1} {
    puts "FAIL: no single cell $level in [file tail $library]"
    incr failures
    continue
  }
  set timing_pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus]} {
      set bits [$pin member_iterator]
      while {[$bits has_next]} {
        lappend timing_pins [get_name [$bits next]]
      }
      $bits finish
    } else {
      lappend timing_pins [get_name $pin]
    }
  }
  foreach pin $abstract_pins {
    if {$pin ni $timing_pins} {
      puts "FAIL: pin $pin of the abstract is not in [file tail $library]"
      incr failures
    }
  }
  foreach pin $timing_pins {
    if {$pin ni $abstract_pins} {
      puts "FAIL: pin $pin of [file tail $library] is not in the abstract"
      incr failures
    }
  }
}
puts [format "Abstract %s: %.2f x %.2f um, %d signal pins" $level \
  [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength $abstract_pins]]
if {$failures} {
  exit 1
}
