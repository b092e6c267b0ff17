# Port budgets count from the built tree, so the constraints are read again with the tree's
# mean arrival before timing repair.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
