# Hand-off views

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set handoff $::env(BORAX_HANDOFF)
set corner $::env(BORAX_VIEW_CORNER)
file mkdir $handoff

# write the abstract and the netlist once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/borax_tse.lef
    write_verilog $handoff/borax_tse.v
    file copy -force $::env(RESULTS_DIR)/6_final.spef $handoff/borax_tse.spef
    file copy -force $::env(RESULTS_DIR)/6_final.gds $handoff/borax_tse.gds
}

# The timing view counts the port driver into every arc, so time it from an ideal edge,
# and write each corner in a session of its own so that the fast view keeps fast delays.
read_spef $::env(RESULTS_DIR)/6_final.spef
set_input_transition 0 [all_inputs]
write_timing_model -library_name borax_tse_$corner $handoff/borax_tse_$corner.lib
puts "views: wrote the $corner view in $handoff"
