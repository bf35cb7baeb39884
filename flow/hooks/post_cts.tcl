# Timing repair after the clock tree

# Read the constraints again so that the port budgets count from the built tree
set ::clock_tree_built 1
source $::env(BORAX_SDC)
estimate_parasitics -placement

# Clock the macros ahead of the registers at their pins (design review R9)
source [file join [file dirname [info script]] macro_clock.tcl]

# Reorder the scan chains by clock arrival, so that no hop runs from an early
# leaf of the tree to a late one, and buffer the long hops
source [file join [file dirname [info script]] .. scan scan_reorder.tcl]
estimate_parasitics -placement
repair_design_helper

# Repair setup and hold
# Setup repair stops at the worst 5% of the failing endpoints. Past that it spent
# a minute for each picosecond on paths that the tree's own skew sets.
estimate_parasitics -placement
set ::env(TNS_END_PERCENT) 5
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Join the supplies of the repair, hop and port buffers
global_connect
