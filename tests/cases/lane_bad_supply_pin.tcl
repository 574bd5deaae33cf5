# Lane placement with a cut supply pin

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Take the first scan flop off its power net
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "Cut VDD of [$inst getName]"
    break
  }
}

write_db $::env(BAD_ODB)
