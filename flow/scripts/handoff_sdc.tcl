# Hand-off constraints of one level

set level $::env(HANDOFF_LEVEL)
set constraints $::env(HANDOFF_SDC)
set folder $::env(HANDOFF_DIR)
set title [string totitle $level]

# Netlist and cells, to name the constraints' objects
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

# Mean clock arrivals, the slow corner's for -max and the fast corner's for -min
proc read_arrivals {path} {
  set file [open $path]
  set arrivals {}
  foreach line [split [string trim [read $file]] "\n"] {
    dict set arrivals [lindex $line 0] [lindex $line 1]
  }
  close $file
  return $arrivals
}
set arrivals(-max) [read_arrivals $::env(HANDOFF_SLOW_ARRIVALS)]
set arrivals(-min) [read_arrivals $::env(HANDOFF_FAST_ARRIVALS)]
dict for {clock mean} $arrivals(-max) {
  puts [format "Mean arrival of %s: %.1f ps slow, %.1f ps fast" $clock $mean [dict get $arrivals(-min) $clock]]
}

# Lines of each constraints file, for the comments that go with each command
set source_lines {}
proc lines_of {path} {
  if {![dict exists $::source_lines $path]} {
    set file [open $path]
    dict set ::source_lines $path [split [read $file] "\n"]
    close $file
  }
  return [dict get $::source_lines $path]
}

# Object names

proc object_type {object} {
  if {[string match clock:* $object]} {
    return Clock
  }
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} {
    return $type
  }
  return ""
}

proc object_name {object} {
  if {[string match clock:* $object]} {
    return [string range $object 6 end]
  }
  return [get_full_name $object]
}

proc is_object_list {value} {
  if {[catch {llength $value} count] || $count == 0} {
    return 0
  }
  foreach item $value {
    if {[object_type $item] eq ""} {
      return 0
    }
  }
  return 1
}

proc names_of {objects} {
  return [lsort [lmap object $objects {object_name $object}]]
}

# Write whole buses as NAME[*] where that pattern finds exactly the same objects
proc name_patterns {query names} {
  set buses {}
  set order {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
      set key "bus $base"
    } else {
      set key "name $name"
    }
    if {![dict exists $buses $key]} {
      lappend order $key
    }
    dict lappend buses $key $name
  }
  set patterns {}
  foreach key $order {
    lassign $key kind base
    set members [dict get $buses $key]
    if {$kind eq "bus" && [names_of [$query -quiet "$base\[*\]"]] eq [lsort $members]} {
      lappend patterns "$base\[*\]"
    } else {
      lappend patterns {*}$members
    }
  }
  return $patterns
}

proc quote_word {word} {
  if {[regexp {[][${}\\;" ]} $word]} {
    return "{$word}"
  }
  return $word
}

proc format_objects {objects} {
  set types [lsort -unique [lmap object $objects {object_type $object}]]
  if {[llength $types] != 1} {
    error "a list mixes objects of the kinds $types"
  }
  set names [names_of $objects]
  switch $types {
    Clock {
      set query get_clocks
      set patterns $names
    }
    Port {
      if {$names eq [names_of [all_inputs]]} {
        return {[all_inputs]}
      }
      if {$names eq [names_of [all_outputs]]} {
        return {[all_outputs]}
      }
      set query get_ports
      set patterns [name_patterns get_ports [lmap object $objects {object_name $object}]]
    }
    Pin {
      set query get_pins
      set patterns [name_patterns get_pins [lmap object $objects {object_name $object}]]
    }
    Instance {
      set query get_cells
      set patterns $names
    }
    Net {
      set query get_nets
      set patterns $names
    }
    LibertyCell {
      set query get_lib_cells
      set patterns $names
    }
    default {
      error "no query for objects of the kind $types"
    }
  }
  if {[llength $patterns] == 1} {
    return "\[$query [quote_word [lindex $patterns 0]]\]"
  }
  return "\[$query {[join $patterns]}\]"
}

proc format_value {value} {
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    set value [string trimright [string trimright [format %.4f $value] 0] .]
  }
  return $value
}

proc format_argument {argument} {
  if {[is_object_list $argument]} {
    return [format_objects $argument]
  }
  return [quote_word [format_value $argument]]
}

# Recording of the constraints' commands: each entry is its file and line, whether it names an inner pin,
# and the plain command

proc record {frame command arguments} {
  set place {{} 0}
  if {[dict exists $frame file] && [dict exists $frame line]} {
    set place [list [file normalize [dict get $frame file]] [dict get $frame line]]
  }
  if {$command eq "create_clock"} {
    return [record_clock $place $arguments]
  }
  if {$command in {set_input_delay set_output_delay}} {
    return [record_port_delay $place $command $arguments]
  }
  set inner 0
  set words [list $command]
  foreach argument $arguments {
    if {[is_object_list $argument] && [object_type [lindex $argument 0]] in {Pin Instance Net}} {
      set inner 1
    }
    lappend words [format_argument $argument]
  }
  lappend ::commands [list $place $inner [join $words]]
  return ""
}

# Propagate each clock, since the port delays count from the clock port of the routed tree
proc record_clock {place arguments} {
  set name ""
  set words {create_clock}
  foreach argument $arguments {
    lappend words [format_argument $argument]
  }
  set index [lsearch -exact $arguments -name]
  if {$index >= 0} {
    set name [lindex $arguments [expr {$index + 1}]]
  } else {
    set name [object_name [lindex $arguments end 0]]
  }
  lappend ::clocks $name
  lappend ::commands [list $place 0 [join $words]] [list $place 0 "set_propagated_clock \[get_clocks [quote_word $name]\]"]
  return clock:$name
}

# Move a delay that counts from the mean clock arrival to count from the clock port: add the mean for an
# input, take it off for an output, and split a delay without -max or -min into both
proc record_port_delay {place command arguments} {
  set options {}
  set values {}
  set clock ""
  set from_mean 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    if {$argument eq "-from_mean_arrival"} {
      set from_mean 1
    } elseif {$argument in {-clock -reference_pin}} {
      set value [lindex $arguments [incr index]]
      if {$argument eq "-clock"} {
        set clock [expr {[object_type $value] eq "Clock" ? [object_name $value] : $value}]
      }
      lappend options $argument [format_argument $value]
    } elseif {[string match -* $argument] && ![string is double -strict $argument]} {
      lappend options $argument
    } else {
      lappend values $argument
    }
  }
  lassign $values delay objects
  set bounds {}
  foreach bound {-max -min} {
    set index [lsearch -exact $options $bound]
    if {$index >= 0} {
      lappend bounds $bound
      set options [lreplace $options $index $index]
    }
  }
  if {[llength $bounds] == 0} {
    set bounds {-max -min}
  }
  foreach bound $bounds {
    set moved $delay
    if {$from_mean} {
      set mean [dict get $::arrivals($bound) $clock]
      set moved [expr {$command eq "set_input_delay" ? $delay + $mean : $delay - $mean}]
    }
    if {$bound eq "-max"} {
      foreach object $objects {
        dict set ::budgets [object_name $object] $delay
      }
    }
    lappend ::commands [list $place 0 [join [list $command {*}$options $bound [format %.1f $moved] [format_objects $objects]]]]
  }
  return ""
}

# Take back the recorded exceptions with exactly these end points, as a later file of constraints does to
# lift a bound that an earlier one set
proc unrecord_exceptions {args} {
  set keys {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set option [lindex $args $index]
    if {$option ni {-from -through -to}} {
      error "unset_path_exceptions: option $option is not supported"
    }
    lappend keys "$option [format_argument [lindex $args [incr index]]]"
  }
  set kept {}
  set removed 0
  foreach entry $::commands {
    set text [lindex $entry 2]
    set matched [expr {[lindex [split $text] 0] in {set_max_delay set_min_delay set_false_path set_multicycle_path}}]
    foreach key $keys {
      if {[string first " $key" $text] < 0} {
        set matched 0
      }
    }
    if {$matched} {
      incr removed
    } else {
      lappend kept $entry
    }
  }
  if {$removed == 0} {
    error "unset_path_exceptions [join $keys]: no such exception"
  }
  set ::commands $kept
  puts "Exceptions taken back: $removed"
  return ""
}

proc recorded_clocks {args} {
  set quiet 0
  set patterns {}
  foreach argument $args {
    if {$argument eq "-quiet"} {
      set quiet 1
    } else {
      lappend patterns {*}$argument
    }
  }
  set found {}
  foreach pattern $patterns {
    foreach clock $::clocks {
      if {[string match $pattern $clock]} {
        lappend found clock:$clock
      }
    }
  }
  if {[llength $found] == 0 && !$quiet} {
    error "clock $patterns not found"
  }
  return $found
}

# Run the constraints of one mode in an interpreter of their own, whose SDC commands record. The sign-off
# tool's SDC support is not read, and its reference to the mean clock arrival becomes a mark for
# record_port_delay.
set sdc_commands {
  set_units create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_clock_groups set_propagated_clock set_timing_derate set_case_analysis set_driving_cell set_drive set_load
  set_input_transition set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
  set_max_transition set_max_capacitance set_max_fanout set_ideal_network group_path
  create_clock set_input_delay set_output_delay
}
proc record_mode {mode} {
  set ::commands {}
  set ::clocks {}
  set ::budgets {}
  set recorder [interp create]
  foreach query {get_ports get_pins get_cells get_nets get_lib_cells all_inputs all_outputs get_property get_name
                 get_full_name} {
    interp alias $recorder $query {} $query
  }
  interp alias $recorder get_clocks {} recorded_clocks
  interp alias $recorder all_clocks {} recorded_clocks *
  interp alias $recorder record {} record
  interp alias $recorder unset_path_exceptions {} unrecord_exceptions
  foreach command $::sdc_commands {
    $recorder eval [list proc $command args \
      "record \[info frame -1\] $command \$args"]
  }
  $recorder eval {
    proc at_mean_arrival {clock} {
      return [list -clock $clock -from_mean_arrival]
    }
    rename source source_file
    proc source {path} {
      if {[string match /opt/signoff/* $path]} {
        return
      }
      uplevel 1 [list source_file $path]
    }
  }
  $recorder eval [list set ::env(SIGNOFF_MODE) $mode]
  $recorder eval [list source $::constraints]
  $recorder eval {unset ::env(SIGNOFF_MODE)}
  interp delete $recorder
  puts "Mode $mode: [llength $::commands] commands"
}

# Comments that go ahead of a command: the label at the top of its paragraph and those right above it
proc is_comment {line} {
  return [string match "#*" [string trim $line]]
}

proc comments_above {path line} {
  set lines [lines_of $path]
  set index [expr {$line - 1}]
  set start $index
  while {$start > 0 && [string trim [lindex $lines [expr {$start - 1}]]] ne ""} {
    incr start -1
  }
  set comments {}
  for {set above $start} {$above < $index && [is_comment [lindex $lines $above]]} {incr above} {
    lappend comments $above
  }
  for {set above [expr {$index - 1}]} {$above >= $start && [is_comment [lindex $lines $above]]} {incr above -1} {
    lappend comments $above
  }
  return [list $start [lsort -integer -unique $comments]]
}

proc write_sdc {path header budget} {
  set output [open $path.new w]
  puts $output [join $header "\n"]
  set written {}
  set paragraph ""
  set count 0
  foreach entry $::commands {
    lassign $entry place inner text
    lassign $place source line
    if {$budget && $inner} {
      continue
    }
    if {[string match "set_units *" $text] || $line == 0} {
      puts $output "\n$text"
      set paragraph ""
      incr count
      continue
    }
    lassign [comments_above $source $line] start comments
    if {"$source $start" ne $paragraph} {
      puts $output ""
      set paragraph "$source $start"
    }
    foreach comment $comments {
      if {"$source $comment" ni $written} {
        puts $output [string trim [lindex [lines_of $source] $comment]]
        lappend written "$source $comment"
      }
    }
    puts $output $text
    incr count
  }
  close $output
  file rename -force $path.new $path
  puts "Wrote $path: $count commands"
}

# Header lines on the derivation, shared by every file
set database "$::env(HANDOFF_DB) (sha256 $::env(HANDOFF_DB_SUM))"
set derivation [list \
  "# Every port delay counts from the clock edge at the clock port, with the clocks propagated. It is the budget" \
  "# of the constraints moved by the mean clock arrival at the registers of the final layout, added for an input" \
  "# and taken off for an output, the slow corner's mean for -max and the fast corner's for -min:"]
dict for {clock mean} $arrivals(-max) {
  lappend derivation [format "#   %s %.1f ps slow, %.1f ps fast" $clock $mean [dict get $arrivals(-min) $clock]]
}
lappend derivation \
  "# The mean averages each register clock pin's late and early arrival with the derates below, as sign-off" \
  "# counts it, from the extracted parasitics $::env(HANDOFF_SPEF)."

# Each mode's constraints
foreach mode $::env(HANDOFF_MODES) {
  record_mode $mode
  set header [list \
    "# $title constraints of the $mode mode" \
    "# Generated by flow/scripts/handoff_sdc.tcl from $constraints and the final database" \
    "# $database." \
    {*}$derivation]
  write_sdc $folder/${level}_$mode.sdc $header 0
}

# Read a CSV file of plain and quoted cells
proc read_csv {path} {
  set file [open $path]
  set rows {}
  foreach line [split [string trim [read $file]] "\n"] {
    set cells {}
    while {[regexp {^(?:"((?:[^"]|"")*)"|([^,]*))(,|$)(.*)$} $line -> quoted plain separator line]} {
      lappend cells [expr {$quoted ne "" ? [string map {{""} {"}} $quoted] : $plain}]
      if {$separator eq ""} {
        break
      }
    }
    lappend rows $cells
  }
  close $file
  return $rows
}

# Check that the budget of every port in a row of the table is the one the constraints give. A row that names
# no port covers the functional ports of its direction, since the clock and the scan ports are not budgeted
# by the table.
proc check_budget_row {row} {
  lassign $row ports outside
  set patterns [regexp -all -inline {``[^`]+``} $ports]
  set directions {}
  if {[string match "*inputs*" $ports]} {
    lappend directions input
  }
  if {[string match "*outputs*" $ports]} {
    lappend directions output
  }
  if {$directions eq ""} {
    set directions {input output}
  }
  if {![regexp {^([\d.]+) *(ps|ns)$} [string trim $outside] -> budget unit]} {
    error "budget table: no delay in '$outside'"
  }
  set budget [expr {$unit eq "ns" ? $budget * 1000.0 : double($budget)}]
  if {[llength $patterns]} {
    set candidates [get_ports -quiet [lmap pattern $patterns {string trim $pattern `}]]
  } else {
    set candidates {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {$name ni $::clocks && ![string match scan_* $name]} {
        lappend candidates $port
      }
    }
  }
  set count 0
  foreach port $candidates {
    if {[get_property $port direction] ni $directions} {
      continue
    }
    set name [get_full_name $port]
    if {![dict exists $::budgets $name]} {
      error "budget table: $name has no -max delay in the constraints, the row '$ports' gives $outside"
    }
    if {abs([dict get $::budgets $name] - $budget) > 0.05} {
      error "budget table: $name has [dict get $::budgets $name] ps in the constraints, the row '$ports' gives $outside"
    }
    incr count
  }
  if {$count == 0} {
    error "budget table: the row '$ports' names no port"
  }
  puts "Budget row '$ports': $count ports at $outside, as in the constraints"
}

# Port budgets that the top gives a partition, in functional mode, without the constraints on its inner pins
if {[info exists ::env(HANDOFF_BUDGET_TABLE)]} {
  record_mode func
  set table [read_csv $::env(HANDOFF_BUDGET_TABLE)]
  set rows [lrange $table 1 end]
  foreach row $rows {
    check_budget_row $row
  }
  set header [list \
    "# $title port budgets from the top, func mode" \
    "# Generated by flow/scripts/handoff_sdc.tcl from $constraints and the final database" \
    "# $database," \
    "# without the constraints on inner pins. The rows of the specification's partition budget table, which" \
    "# the constraints were checked against:" \
    "#   [join [lindex $table 0] { | }]"]
  foreach row $rows {
    lappend header "#   [string map {`` {}} [join $row { | }]]"
  }
  write_sdc $folder/${level}_budget.sdc [concat $header $derivation] 1
}
