# Borax-TSE ECO 1 repair round on the routed block's own extraction
#
# Placement estimates cannot see how far the incremental route takes a rerouted net, so a round
# after the first repairs on the extraction of the routed block: slew and capacitance, then setup
# and hold. The new and resized cells are legalized with every other cell locked, the nets whose
# pins changed lose their wires, and the incremental global route gives them new guides. The
# next route session routes them in detail.

source [file join [file dirname [info script]] .. eco eco_common.tcl]
source [file join [file dirname [info script]] eco1_common.tcl]
eco_require {ECO1_REPAIR_INPUT ECO1_REPAIR_SPEF ECO1_REPAIR_OUTPUT ECO1_REPAIR_FIGURES BORAX_SDC CORNERS \
                 ECO1_SLEW_MARGIN ECO1_SETUP_MARGIN ECO1_HOLD_MARGIN ECO1_MAX_DISPLACEMENT ECO1_LAYER_ADJUSTMENT}

eco_load $::env(ECO1_REPAIR_INPUT)
set block [ord::get_db_block]
remove_fillers
set cells_before [eco1_cells]
set pins_before [eco1_net_pins]
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ECO1_LAYER_ADJUSTMENT)
global_route -start_incremental

eco_read_constraints
estimate_parasitics -placement
eco_read_spef $::env(ECO1_REPAIR_SPEF)
eco_timing_figures extracted
set reverted [eco1_repair_kept $cells_before $::env(ECO1_SLEW_MARGIN) $::env(ECO1_SETUP_MARGIN) \
                  $::env(ECO1_HOLD_MARGIN)]
set figures [eco_timing_figures repaired]

eco1_legalize $cells_before $::env(ECO1_MAX_DISPLACEMENT)
set counts [eco1_free_changed $cells_before $pins_before]
if {[dict get $counts moved] > 0} {
    utl::error FLW 762 "Legalization moved [dict get $counts moved] cells of the routed block."
}
dict set counts reverted $reverted
# No congestion report name, as in eco1.tcl
global_route -end_incremental -allow_congestion
global_connect
puts "eco1: [llength [eco1_open_nets]] nets to route"
write_db $::env(ECO1_REPAIR_OUTPUT)

set channel [open $::env(ECO1_REPAIR_FIGURES) w]
puts $channel [list set repair_figures $figures]
puts $channel [list set repair_counts $counts]
close $channel
