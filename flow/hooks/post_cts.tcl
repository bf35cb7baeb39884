# Timing repair after the clock tree

# Read the constraints again so that the port budgets count from the built tree
set ::clock_tree_built 1
source $::env(BORAX_SDC)

# Repair setup and hold
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Join the supplies of the repair buffers
global_connect
