# Lane constraints without the configuration input delays

set file [open $::env(GOOD_SDC)]
set lines [split [read $file] "\n"]
close $file

# Drop the input delays of the configuration bus
set kept {}
set dropped 0
foreach line $lines {
  if {[string match "set_input_delay*\$config_inputs*" $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  error "no configuration input delay in $::env(GOOD_SDC)"
}
puts "Dropped $dropped input delay lines of the configuration bus"

set file [open $::env(BAD_SDC) w]
puts -nonewline $file [join $kept "\n"]
close $file
