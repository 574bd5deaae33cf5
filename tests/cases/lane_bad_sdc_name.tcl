# Lane constraints with a misspelled port

set file [open $::env(GOOD_SDC)]
set text [read $file]
close $file

# Misspell one port of the texel inputs
set pattern "get_ports \{texel_valid "
if {[string first $pattern $text] < 0} {
  error "no texel_valid in the texel inputs of $::env(GOOD_SDC)"
}
set text [string map [list $pattern "get_ports \{texel_vald "] $text]
puts "Renamed texel_valid to texel_vald in the texel inputs"

set file [open $::env(BAD_SDC) w]
puts -nonewline $file $text
close $file
