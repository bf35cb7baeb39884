# Timing repair after the clock tree

# Read the constraints again so that the port budgets count from the built tree
set ::clock_tree_built 1
source $::env(BORAX_SDC)

# Repair setup and hold
# Setup repair stops at the worst 5% of the failing endpoints. Past that it spent
# a minute for each picosecond on paths that the tree's own skew sets.
estimate_parasitics -placement
set ::env(TNS_END_PERCENT) 5
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Join the supplies of the repair buffers
global_connect
