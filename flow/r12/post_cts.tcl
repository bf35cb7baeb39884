# Timing repair after the clock tree, release 1.2
#
# Release 1.0's hook (flow/hooks/post_cts.tcl) with these changes, each from the specification's
# section "Release 1.2 recovery":
# - the gated branch balance knows nested clock gates (flow/r12/gate_balance.tcl), and the
#   macro clock lead takes a delay chain that drives a macro directly (flow/r12/macro_clock.tcl);
# - the scan flops and clock gates are freed before the design repair rather than after it,
#   so that the repair may size the code slot and write data registers in place of buffering
#   their nets (the scan enable has had its buffer tree since the placement repair);
# - two hold cells go on each s_axis_tdata port ahead of its split (flow/r12/ingress_delay.tcl),
#   and the kit's hold cells HB1xp67 to HB4xp67 are freed for hold repair.

set r12_hooks [file dirname [file normalize [info script]]]
set base_hooks [file join $r12_hooks .. hooks]

# Read the constraints again so that the port budgets count from the built tree
set ::clock_tree_built 1
source $::env(BORAX_SDC)

# Time the built tree with clock wires on M7, as release 1.0 does
set_wire_rc -clock -layer M7
estimate_parasitics -placement

# Clock the macros ahead of the registers at their pins (design review R9)
source [file join $r12_hooks macro_clock.tcl]

# Repeat the long nets of the tree (design review R10-3)
source [file join $base_hooks clock_repeat.tcl]

# Delay the gated register branches that run ahead of the free tree, from the top down
source [file join $r12_hooks gate_balance.tcl]

# Bring the port registers' leaves to the mean arrival (design review R10-2)
source [file join $base_hooks port_balance.tcl]

# Reorder the scan chains by clock arrival and buffer the long hops
source [file join $base_hooks .. scan scan_reorder.tcl]

# Let repair size the scan flops and the clock gates
unset_dont_use [get_lib_cells {*/SDFH* */ICG*}]
estimate_parasitics -placement
repair_design_helper

# The shared ingress delay, then the hold cells for repair
source [file join $r12_hooks ingress_delay.tcl]
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

# Repair setup and hold, on the worst quarter of the setup endpoints as in release 1.0
estimate_parasitics -placement
set ::env(TNS_END_PERCENT) 25
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Join the supplies of the repair, hop, port and delay buffers
global_connect
