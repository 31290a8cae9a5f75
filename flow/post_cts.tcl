# Timing repair after the clock tree

# Read the constraints again, so that the port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# Repair and legalize
repair_timing_helper
detailed_placement
