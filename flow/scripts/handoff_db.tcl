# Hand-off database in a fresh session

set level $::env(READ_LEVEL)
puts "Reading the database of $level"
foreach path [list $::env(READ_DB) $::env(READ_LEF)] {
  if {![file readable $path] || [file size $path] == 0} {
    puts "FAIL: $path is missing or empty"
    exit 1
  }
}

read_db $::env(READ_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  puts "FAIL: the database holds the block [$block getName], not $level"
  exit 1
}

# Outline against the size of the abstract
set file [open $::env(READ_LEF)]
set abstract [read $file]
close $file
if {![regexp "\\nMACRO $level\\s.*?\\n\\s*SIZE\\s+(\\S+)\\s+BY\\s+(\\S+)\\s*;" $abstract -> lef_width lef_height]} {
  puts "FAIL: no size of the macro $level in $::env(READ_LEF)"
  exit 1
}
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($micron)}]
set height [expr {[$die dy] / double($micron)}]
if {abs($width - $lef_width) > 0.001 || abs($height - $lef_height) > 0.001} {
  puts [format "FAIL: die of %.3f x %.3f um, the abstract is %s x %s um" $width $height $lef_width $lef_height]
  exit 1
}
puts [format "Database %s: %.2f x %.2f um as the abstract, %d instances, %d nets" $level $width $height \
  [llength [$block getInsts]] [llength [$block getNets]]]
