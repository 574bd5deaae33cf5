# Sampler clock tree preparation

source [file join [file dirname [info script]] ../scripts/clock_tree_prepare.tcl]

# Take the partitions' clock pins off the clock for the tree builder, so that it balances the top's registers
# alone. Balanced against the partitions' own insertion delay, the builder clocked the top's registers 487 ps
# after the root and left the lanes' pins 136 ps apart. The pins return on chains of their own behind the tree.
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend ::partition_clock_pins [$inst getName]/clk
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::partition_clock_pins] partition clock pins held back: $::partition_clock_pins"
