# Borax-TSE ECO detailed route and timing

source [file join [file dirname [info script]] eco_common.tcl]
eco_require {ECO_ROUTE_INPUT ECO_ROUTE_RETRY ECO_ROUTE_OUTPUT ECO_ROUTE_FIGURES BORAX_SDC RCX_RULES FILL_CELLS CORNERS}

eco_load $::env(ECO_ROUTE_INPUT)
set block [ord::get_db_block]
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
file delete $drc_report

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

proc route_once {arguments} {
    puts "eco: detailed route"
    set log $::env(OBJECTS_DIR)/5_4_eco_route.log
    file delete $log
    set failed [catch {tee -file $log [list detailed_route {*}$arguments]} message]
    set channel [open $log]
    set output [read $channel]
    close $channel
    if {$failed} {
        return [list error $message $output]
    }
    if {![regexp {.*Number of violations = (\d+)} $output -> violations]} {
        utl::error FLW 701 "The detailed router reported no violation count."
    }
    return [list ok $violations $output]
}

lassign [route_once $route_arguments] status result output

# Free the nets that DRT-1231 names, save, and leave the next route to a fresh session
# The router can stop ten minutes in on a pin whose net was not touched, and in run 09 on the same
# two scan flop SE pins with or without new cells beside them. Only the named net loses its wire,
# never the rest of the scan enable tree, and ECO_FREE_SCAN_ENABLE_PINS=0 ends the ECO instead.
if {$status eq "error"} {
    if {$result ne "DRT-1231"} {
        utl::error FLW 702 "Detailed routing failed: $result"
    }
    set scan_enable_names [lmap net [eco_scan_enable_nets] {$net getName}]
    set freed {}
    foreach {-> name} [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $output] {
        set pin [$block findITerm $name]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            utl::error FLW 703 "DRT-1231 names $name, which is no connected pin."
        }
        set net [$pin getNet]
        set kind signal
        if {[$net getName] in $scan_enable_names} {
            if {[eco_setting ECO_FREE_SCAN_ENABLE_PINS 1] != 1} {
                utl::error FLW 723 "DRT-1231 names scan enable pin $name, and ECO_FREE_SCAN_ENABLE_PINS is 0."
            }
            set kind "scan enable"
        }
        if {[$net getWire] ne "NULL"} {
            utl::warn FLW 726 "Freeing $kind net [$net getName] for $name."
            odb::dbWire_destroy [$net getWire]
            lappend freed [list [$net getName] $kind $name]
        }
    }
    if {![llength $freed]} {
        utl::error FLW 724 "DRT-1231 named no routed net that could be freed."
    }
    set channel [open $::env(OBJECTS_DIR)/5_4_eco_freed.txt a]
    puts $channel [join $freed \n]
    close $channel
    write_db $::env(ECO_ROUTE_RETRY)
    puts "eco: freed [llength $freed] nets, saved [file tail $::env(ECO_ROUTE_RETRY)] for the next route session"
    exit 3
}
set violations $result

# Repair antennas that the new wires break
set antenna_rounds [eco_setting MAX_REPAIR_ANTENNAS_ITER_DRT 3]
for {set round 1} {[check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log] > 0} {incr round} {
    if {$round > $antenna_rounds} {
        utl::warn FLW 709 "Antenna violations remain after $antenna_rounds repairs."
        break
    }
    puts "eco: antenna repair, round $round"
    repair_antennas
    lassign [route_once $route_arguments] status violations output
    if {$status eq "error"} {
        utl::error FLW 702 "Detailed routing after antenna repair failed: $violations"
    }
}

# Check the routing
if {$violations != 0} {
    utl::warn FLW 710 "The detailed router left $violations violations, listed in $drc_report."
} elseif {[file exists $drc_report] && [file size $drc_report] > 0} {
    utl::warn FLW 711 "The router's DRC report $drc_report is not empty."
    set violations -1
}
if {![design_is_routed -verbose]} {
    utl::warn FLW 712 "Nets are left unrouted."
    set violations -1
}
puts "eco: router reports $violations violations"

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_ROUTE_OUTPUT)
puts "eco: wrote $::env(ECO_ROUTE_OUTPUT)"

# Time the routed block
# This block is extracted only after it is saved, since extraction reorders its wires.
eco_extract $::env(OBJECTS_DIR)/5_4_eco_after.spef
eco_read_spef $::env(OBJECTS_DIR)/5_4_eco_after.spef
eco_read_constraints
set after [eco_timing_figures routed]
foreach corner $::env(CORNERS) {
    report_check_types -scenes $corner -max_slew -max_capacitance -violators \
        > $::env(REPORTS_DIR)/5_4_eco_electrical_$corner.rpt
    report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
        > $::env(REPORTS_DIR)/5_4_eco_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 5 -fields {slew capacitance fanout} \
        > $::env(REPORTS_DIR)/5_4_eco_hold_$corner.rpt
}

# The port registers' offsets from the mean clock arrival (port_trim.tcl)
set port_spread {}
if {[eco_setting ECO_PORT_TRIM 1] == 1} {
    source [file join [file dirname [info script]] .. hooks port_registers.tcl]
    source [file join [file dirname [info script]] port_trim.tcl]
    set port_spread [port_trim::spread [dict get [port_trim::leaves [port_registers::find]] leaves]]
    puts "eco: routed: port registers [port_trim::format_spread $port_spread] from the mean"
}

set channel [open $::env(ECO_ROUTE_FIGURES) w]
puts $channel [list set after $after]
puts $channel [list set port_spread_routed $port_spread]
puts $channel [list set route_violations $violations]
close $channel
