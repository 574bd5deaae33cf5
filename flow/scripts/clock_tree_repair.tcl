# Timing repair behind the clock tree

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold with its margin at every corner
repair_timing_helper
detailed_placement
check_placement -verbose
