# Borax-TSE post-route timing ECO

source $::env(SCRIPTS_DIR)/util.tcl

proc failing_endpoints {delay corner} {
    set count 0
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
                          -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$path_end slack] < 0} {
            incr count
        }
    }
    return $count
}

proc timing_figures {label} {
    set figures [dict create \
        setup_wns [worst_slack -max -corner slow] \
        setup_tns [total_negative_slack -max -corner slow] \
        setup_failing [failing_endpoints max slow] \
        hold_wns [worst_slack -min -corner fast] \
        hold_tns [total_negative_slack -min -corner fast] \
        hold_failing [failing_endpoints min fast]]
    puts [format "eco: %s: setup (slow) WNS %.1f ps, TNS %.1f ps, %d failing; hold (fast) WNS %.1f ps, TNS %.1f ps, %d failing" \
              $label {*}[dict values $figures]]
    return $figures
}

# Route the open nets, and again after freeing the nets that the router names in DRT-1231.
# A pin beside a new or moved cell can lose its access point while its own net was not touched.
proc route_open_nets {arguments report} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        file delete $report
        puts "eco: detailed route, attempt $attempt"
        if {![catch {tee -variable output [list detailed_route {*}$arguments]} message]} {
            if {![regexp {.*Number of violations = (\d+)} $output -> violations]} {
                utl::error FLW 701 "The detailed router reported no violation count."
            }
            return $violations
        }
        if {$message ne "DRT-1231"} {
            utl::error FLW 702 "Detailed routing failed: $message"
        }
        set freed 0
        foreach {-> name} [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $output] {
            set pin [$block findITerm $name]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [[$pin getNet] getWire] ne "NULL"} {
                puts "eco: freeing [[$pin getNet] getName] for $name"
                odb::dbWire_destroy [[$pin getNet] getWire]
                incr freed
            }
        }
        if {$freed == 0} {
            utl::error FLW 703 "DRT-1231 named no routed net that could be freed."
        }
    }
    utl::error FLW 704 "Detailed routing still stops on DRT-1231 after three attempts."
}

# Inputs
set input [file join $::env(RESULTS_DIR) [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route_base.odb"}]]
set output [file join $::env(RESULTS_DIR) [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_route.odb"}]]
set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
foreach name {BORAX_SDC RCX_RULES FILL_CELLS CORNERS} {
    if {![env_var_exists_and_non_empty $name]} {
        utl::error FLW 705 "$name is not set."
    }
}
if {![file exists $input]} {
    utl::error FLW 706 "ECO input $input does not exist."
}
if {[lsort $::env(CORNERS)] ne {fast slow}} {
    utl::error FLW 707 "The ECO needs the corners slow and fast, not $::env(CORNERS)."
}

# Load the routed block
puts "eco: loading $input"
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

# Rename nets that carry an instance's name
# A net named like an instance (the scan hop buffers and their nets) breaks the netlist, where
# both share one scope, and the SPEF, whose reader takes NET:NODE for an instance pin.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        set new_name "${name}_net"
        if {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
            utl::error FLW 715 "Net $name carries an instance's name, and $new_name is taken."
        }
        $net rename $new_name
        incr renamed
    }
}
puts "eco: renamed $renamed nets that carried an instance's name"

set renamed_input $::env(OBJECTS_DIR)/5_eco_input.odb
write_db $renamed_input

# Read the constraints
set ::clock_tree_built 1
source $::env(BORAX_SDC)
set_propagated_clock [all_clocks]

# Stop here unless timing repair is asked for
# In run 09 the reroute of the repaired nets stopped on DRT-1231 at two scan enable pins, and the
# second route in the same session stalled at 6,004 violations. Until that is mended, the stage
# only renames, and ECO_REPAIR=1 runs the repair by hand.
if {![env_var_equals ECO_REPAIR 1]} {
    write_db $output
    write_sdc -no_timestamp [file rootname $output].sdc
    puts "eco: timing repair not run (ECO_REPAIR is not 1), wrote $output"
    exit 0
}

# Extract the routed block in a session of its own
# OpenRCX reorders the wires that it extracts, and the detailed router then takes the old wires
# for broken (DRT-0206), so this session's block is extracted only after its last route.
set spef $::env(RESULTS_DIR)/5_eco_before.spef
set extraction $::env(OBJECTS_DIR)/5_eco_extract.tcl
set channel [open $extraction w]
puts $channel [list read_db $renamed_input]
puts $channel [list define_process_corner -ext_model_index 0 X]
puts $channel [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
puts $channel [list write_spef $spef]
close $channel
puts "eco: extracting parasitics into $spef"
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $extraction >@ stdout 2>@ stderr
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
set before [timing_figures before]

# Take out the fillers
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers
    }
}
remove_fillers
puts "eco: removed $fillers fillers"

# Record cells and net pins before the edits
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
set wires_before 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set pins_before [$net getName] [lsort [lmap pin [$net getITerms] {list [$pin getName] [$pin getId]}]]
    if {[$net getWire] ne "NULL"} {
        incr wires_before
    }
}

# Repair setup where it fails, then hold
global_route -start_incremental
set setup_margin [expr {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set hold_margin [expr {[env_var_exists_and_non_empty HOLD_SLACK_MARGIN] ? $::env(HOLD_SLACK_MARGIN) : 0}]
# Setup repair keeps to sizing and pin swaps. Its buffering moves stop with RSZ-0074 on a routed
# block, because they rebuild nets from global routes that no longer reach every pin.
if {[dict get $before setup_wns] < 0} {
    puts "eco: repairing setup, margin $setup_margin ps"
    repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap -verbose
}
puts "eco: repairing hold, margin $hold_margin ps"
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

# Buffer the hold misses that repair_timing left (RSZ-0064)
# Every call names its buffer and net, because insert_buffer crashes without them. The HB delay
# cells are barred by the dont-use list, so the slow flavour of BUFx2 serves instead.
set delay_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
for {set round 1} {$round <= 3} {incr round} {
    set misses {}
    foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max 0 \
                          -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$path_end slack] < 0} {
            lappend misses [$path_end pin]
        }
    }
    if {![llength $misses]} {
        break
    }
    puts "eco: round $round, [llength $misses] hold misses left after repair_timing"
    foreach pin $misses {
        puts "eco: delay buffer before [get_full_name $pin]"
        insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name eco_hold -net_name eco_hold_net
    }
}

# Legalize new and resized cells only
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && $status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Release the old cells when the new ones find no room between them. Every cell that then
# moves has its nets rerouted below.
if {[catch {detailed_placement} message]} {
    utl::warn FLW 714 "Legalization around locked cells failed ($message), so every cell may move."
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    detailed_placement
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# Free the wires of every net whose pins changed or moved
set touched [dict create]
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name]} {
        incr new_cells
    } elseif {[dict get $cells_before $name] ne $now} {
        incr changed_cells
    } else {
        continue
    }
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL"} {
            dict set touched [[$pin getNet] getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name]
        || [dict get $pins_before $name] ne [lsort [lmap pin [$net getITerms] {list [$pin getName] [$pin getId]}]]} {
        dict set touched $name 1
    }
}
set freed 0
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr freed
    }
}

# List the nets that the router will route
# repair_timing drops the wires of every net that it tries a move on, kept or not, so this list is
# longer than the list of changed nets.
set open_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open_nets [$net getName]
    }
}
set open_report [open $::env(REPORTS_DIR)/5_eco_nets.rpt w]
puts $open_report [join [lsort $open_nets] \n]
close $open_report
puts "eco: $new_cells new and $changed_cells resized or moved cells, [dict size $touched] nets changed, $freed wires freed here"
puts "eco: [llength $open_nets] nets to route, listed in 5_eco_nets.rpt; $wires_before nets had wires before the edits"

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route the open nets
# The layers come from set_routing_layers, since detailed_route refuses its own layer options (DRT-0509).
set route_arguments [list -output_drc $drc_report]
append_env_var route_arguments dbProcessNode -db_process_node 1
append_env_var route_arguments OR_SEED -or_seed 1
append_env_var route_arguments OR_K -or_k 1
append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_arguments -verbose 1
set violations [route_open_nets $route_arguments $drc_report]

# Repair antennas that the new wires break
set antenna_rounds [expr {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] ? $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) : 3}]
for {set round 1} {[check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log] > 0} {incr round} {
    if {$round > $antenna_rounds} {
        utl::warn FLW 709 "Antenna violations remain after $antenna_rounds repairs."
        break
    }
    puts "eco: antenna repair, round $round"
    repair_antennas
    set violations [route_open_nets $route_arguments $drc_report]
}

# Check the routing
if {$violations != 0} {
    utl::error FLW 710 "The detailed router left $violations violations, listed in $drc_report."
}
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    utl::error FLW 711 "The router's DRC report $drc_report is not empty."
}
if {![design_is_routed -verbose]} {
    utl::error FLW 712 "Nets are left unrouted."
}
set wires_after 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr wires_after
    }
}
puts "eco: router reports 0 violations, $wires_after nets have wires"

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers
    }
}
puts "eco: placed $fillers fillers"
global_connect

# Write the patched block ahead of its extraction
# The constraints are written from this session rather than copied, because the final stage reads
# them without ::clock_tree_built and would time the ports from an ideal clock.
write_db $output
write_sdc -no_timestamp [file rootname $output].sdc
puts "eco: wrote $output"

# Time the patched block
set spef $::env(RESULTS_DIR)/5_eco_after.spef
puts "eco: extracting parasitics into $spef"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
set after [timing_figures after]
puts [format "%-26s %12s %12s" figure before after]
foreach {key label} {setup_wns "setup WNS slow (ps)" setup_tns "setup TNS slow (ps)" setup_failing "setup failing endpoints"
                     hold_wns "hold WNS fast (ps)" hold_tns "hold TNS fast (ps)" hold_failing "hold failing endpoints"} {
    puts [format "%-26s %12.1f %12.1f" $label [dict get $before $key] [dict get $after $key]]
}
if {[dict get $after setup_failing] || [dict get $after hold_failing]} {
    utl::warn FLW 713 "Timing still fails after the ECO."
}
