# Filter clock tree preparation

source [file join [file dirname [info script]] ../scripts/clock_tree_prepare.tcl]

# Free the clock gate cells for the tree builder, so that it copies each stage gate down to its leaf clusters.
# The first stage's gate takes weight_valid straight from its pin, and as a single gate at the root of its
# branch it was clocked 150 ps before the registers, too early for its enable to arrive.
set ::env(DONT_USE_CELLS) [lsearch -all -inline -not $::env(DONT_USE_CELLS) ICG*]
unset_dont_use [get_lib_cells */ICG*]
