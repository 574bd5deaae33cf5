# Spare pool with damage

# Take one spare gate's input off its tie and remove one spare inverter, so that the spare check must fail
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set gate [$block findInst spare_00_nand2_0]
if {$gate eq "NULL"} {
  error "no spare_00_nand2_0 to damage"
}
$gate setDoNotTouch 0
set input [$gate findITerm A]
set net [$input getNet]
$net setDoNotTouch 0
$input disconnect

set inverter [$block findInst spare_01_inv_1]
if {$inverter eq "NULL"} {
  error "no spare_01_inv_1 to remove"
}
$inverter setDoNotTouch 0
[[$inverter findITerm A] getNet] setDoNotTouch 0
odb::dbInst_destroy $inverter

write_db $::env(BAD_ODB)
