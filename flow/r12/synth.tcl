# Release 1.2 synthesis

set r12_flow_dir [file dirname [file normalize [info script]]]

# Stand in for dfflibmap in ORFS's script. Its yosys -import skips a command name that already
# exists, so this procedure stays and calls the pass itself once the gates and the complement
# registers are in.
proc dfflibmap {args} {
  source $::r12_flow_dir/clock_gates.tcl
  source $::r12_flow_dir/complement.tcl
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
