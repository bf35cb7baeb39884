# Hand-off views

set corner $::env(VIEWS_CORNER)
set results $::env(VIEWS_RESULTS)
set out $::env(VIEWS_OUT)
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]

# Read one corner and the routed block
# A session holds exactly one corner, because with several loaded the fast view took the slow
# corner's clock-to-output.
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $results/6_final.odb
read_spef $results/6_final.spef

# Read the model's constraints
# They have no driving cell, since write_timing_model counts the clock port's driver into every arc.
read_sdc $out/sdc/model_$corner.sdc
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -library_name borax_tse_$corner -cell_name borax_tse $out/borax_tse_$corner.lib
puts "views: wrote $out/borax_tse_$corner.lib"

# Write the routed port timing that the model should repeat
# The mean arrival uses the sign-off tool's definition, so that budgets count from the same point.
source /opt/signoff/sdc.tcl
file mkdir $out/timing
set report [open $out/timing/model_$corner.txt w]
puts $report "# port timing of the model's constraints, corner $corner, [file normalize $results/6_final.odb]"
foreach clock {clk ring_clk} {
    puts $report [format "arrival %s %.3f" $clock [mean_clock_arrival $clock]]
}
foreach port [get_ports *] {
    if {[get_full_name $port] in {clk ring_clk}} {
        continue
    }
    puts $report [format "port %s %s %s %s" [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]]
}
close $report
puts "views: wrote $out/timing/model_$corner.txt"

# Write the abstract and the netlist once
if {$corner eq "ss"} {
    file mkdir $out/work
    write_abstract_lef -bloat_occupied_layers $out/work/borax_tse_bloated.lef
    source $::env(SCRIPTS_DIR)/util.tcl
    write_verilog -remove_cells [find_physical_only_masters] $out/borax_tse.v
    puts "views: wrote $out/work/borax_tse_bloated.lef and $out/borax_tse.v"
}
