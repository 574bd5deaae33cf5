# Configuration spares with damage

# Take one spare flop on the configuration clock off its tie, so that the spare check must fail
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set flop [$block findInst spare_cfg_flop_0]
if {$flop eq "NULL"} {
  error "no spare_cfg_flop_0 to damage"
}
[[$flop findITerm D] getNet] setDoNotTouch 0
[$flop findITerm D] disconnect

write_db $::env(BAD_ODB)
