# Borax-TSE ECO 1: hold enables on the load path

source [file join [file dirname [info script]] .. eco eco_common.tcl]
set eco_dir [file normalize [file join [file dirname [info script]] .. eco]]
set eco1_dir [file dirname [file normalize [info script]]]
eco_require {BORAX_SDC RCX_RULES FILL_CELLS CORNERS OPENROAD_EXE ECO1_START ECO1_PLAN}
if {[lsort $::env(CORNERS)] ne {fast slow}} {
    utl::error FLW 750 "ECO 1 needs the corners slow and fast, not $::env(CORNERS)."
}

# Settings
set hold_cell [eco_setting ECO1_CELL AO22x1_ASAP7_75t_R]
set setup_margin [eco_setting ECO1_SETUP_MARGIN 2]
set hold_margin [eco_setting ECO1_HOLD_MARGIN 2]
set slew_margin [eco_setting ECO1_SLEW_MARGIN 10]
set max_displacement [eco_setting ECO1_MAX_DISPLACEMENT 20]
set layer_adjustment [eco_setting ECO1_LAYER_ADJUSTMENT 0.0]
set threads [eco_setting NUM_CORES 1]
puts "eco1: cell $hold_cell; margins setup $setup_margin ps, hold $hold_margin ps, slew $slew_margin %;\
      displacement $max_displacement um; global route layer adjustment $layer_adjustment"

# Files
set output [file join $::env(RESULTS_DIR) 5_route.odb]
set start_db $::env(OBJECTS_DIR)/5_4_eco1_start.odb
set placed_db $::env(OBJECTS_DIR)/5_4_eco1_placed.odb
set routed_db $::env(OBJECTS_DIR)/5_4_eco1_routed.odb
set before_spef $::env(OBJECTS_DIR)/5_4_eco1_before.spef
set fillers_file $::env(OBJECTS_DIR)/5_4_eco1_fillers.tcl
set after_file $::env(OBJECTS_DIR)/5_4_eco1_after.tcl
set report_file $::env(REPORTS_DIR)/5_4_eco1.rpt
file delete $output [file rootname $output].sdc $placed_db $routed_db $after_file $report_file $fillers_file \
    {*}[glob -nocomplain $::env(OBJECTS_DIR)/5_4_eco1_retry_*.odb]
set start_time [clock seconds]

eco_load $::env(ECO1_START)
set block [ord::get_db_block]
set renamed [eco_rename_nets]
write_db $start_db

# Extract release 1.0's routed block in a session of its own
# The extraction is kept with the start's checksum and made again only when the start changes.
set start_sum [lindex [exec sha256sum $::env(ECO1_START)] 0]
set before_sum_file $before_spef.sha256
if {![file exists $before_spef] || ![file exists $before_sum_file]
    || [string trim [exec cat $before_sum_file]] ne $start_sum} {
    file delete $before_spef $before_sum_file
    set ::env(ECO_EXTRACT_INPUT) $start_db
    set ::env(ECO_EXTRACT_SPEF) $before_spef
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $threads $eco_dir/eco_extract.tcl >@ stdout 2>@ stderr
    set channel [open $before_sum_file w]
    puts $channel $start_sum
    close $channel
} else {
    puts "eco1: release 1.0's extraction is up to date with [file tail $::env(ECO1_START)]"
}

eco_read_constraints
eco_read_spef $before_spef
set before [eco_timing_figures before]

# Record the fillers, cells and net pins of the start
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
puts "eco1: removed [llength $fillers] fillers"
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[eco_signal_net $net]} {
        dict set pins_before [$net getName] [lsort [lmap pin [$net getITerms] {$pin getId}]]
    }
}

# Start the incremental global route ahead of the edits
# The untouched nets' guides take more room than their wires, and with the platform's 25% layer
# adjustment the first ECO run's global route ended congested and detoured the rerouted load bus
# nets to four times their length (a 22 fF net came out at 100 fF, 1,097 slew misses). The ECO's
# global route therefore takes the full track capacity, and the detailed router judges.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $layer_adjustment
global_route -start_incremental

# Find the plan's registers by their names without escapes
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
source $::env(ECO1_PLAN)
proc eco1_inst {name} {
    if {![dict exists $::by_name $name]} {
        utl::error FLW 751 "The routed block has no register $name."
    }
    return [dict get $::by_name $name]
}
proc eco1_pin {inst name} {
    set pin [$inst findITerm $name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        utl::error FLW 752 "[$inst getName]/$name is not connected."
    }
    return $pin
}

# Return the net that an inverter drives from a net, or nothing
proc eco1_inverted {net} {
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [regexp {^INV} [[[$pin getInst] getMaster] getName]]} {
            foreach output [[$pin getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    return [$output getNet]
                }
            }
        }
    }
    return {}
}

# Add an inverter beside an instance and return its output net
set inverters 0
proc eco1_add_inverter {net inst} {
    set block [ord::get_db_block]
    set name eco1_inv_$::inverters
    incr ::inverters
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $output
    $inverter setLocation {*}[$inst getLocation]
    $inverter setPlacementStatus PLACED
    return $output
}

# Return the placed start cells that overlap a box
proc eco1_start_neighbours {box cells_before} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {![dict exists $cells_before [$inst getName]] || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set other [$inst getBBox]
        if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]
            && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
            lappend found $inst
        }
    }
    return $found
}

# Put a hold cell ahead of each register: D = enable ? old D : own output
# AO22 takes the enable, the old D net, the inverted enable and the register's true output, the
# output of the inverter that release 1.0 already has on its QN or else of a new one beside it.
# Each enable gets drivers of its own, an inverter and a buffer on the enable register's QN, so
# that the enable trees that repair builds hang on new cells only.
set master [[ord::get_db] findMaster $hold_cell]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$master eq "NULL" || $buffer eq "NULL"} {
    utl::error FLW 753 "No cell $hold_cell or BUFx2_ASAP7_75t_R."
}
set enables [dict create]
set drivers 0
set added {}
set index 0
foreach entry $eco1_plan {
    lassign $entry register_name enable_name active
    set register [eco1_inst $register_name]
    if {![dict exists $enables $enable_name]} {
        set enable [eco1_inst $enable_name]
        set enable_low [[eco1_pin $enable QN] getNet]
        set high [eco1_add_inverter $enable_low $enable]
        set driver [odb::dbInst_create $block $buffer eco1_enable_$drivers]
        set low [odb::dbNet_create $block eco1_enable_${drivers}_net]
        [$driver findITerm A] connect $enable_low
        [$driver findITerm Y] connect $low
        $driver setLocation {*}[$enable getLocation]
        $driver setPlacementStatus PLACED
        incr drivers
        if {$active eq "low"} {
            lassign [list $low $high] high low
        }
        dict set enables $enable_name [list $high $low]
    }
    lassign [dict get $enables $enable_name] take hold
    set data_pin [eco1_pin $register D]
    set data [$data_pin getNet]
    set own_low [[eco1_pin $register QN] getNet]
    set own [eco1_inverted $own_low]
    if {$own eq ""} {
        set own [eco1_add_inverter $own_low $register]
    }
    set name eco1_hold_$index
    set cell [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $data_pin disconnect
    foreach pin {A1 A2 B1 B2} input [list $take $data $hold $own] {
        [$cell findITerm $pin] connect $input
    }
    [$cell findITerm Y] connect $net
    $data_pin connect $net
    $cell setLocation {*}[$register getLocation]
    $cell setPlacementStatus PLACED
    lappend added $name
    incr index
}
global_connect
puts "eco1: [llength $added] hold cells ($hold_cell), $inverters inverters and $drivers enable buffers added,\
      enables from [join [dict keys $enables] {, }]"

# Repair the new nets and any path they break
# The edits were made on the database, outside the estimator's watch, so the parasitics are
# estimated again from placement, and the untouched nets take release 1.0's extraction back.
estimate_parasitics -placement
eco_read_spef $before_spef

puts "eco1: repairing slew and capacitance, slew margin $slew_margin %"
repair_design -slew_margin $slew_margin -verbose
puts "eco1: repairing setup, margin $setup_margin ps"
repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap -verbose
puts "eco1: repairing hold, margin $hold_margin ps"
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

# Keep a resized start cell only where its new size fits at its place
# Legalization moves no start cell, so a start cell that repair made wider than the room beside
# it takes its old size back, and the timing after that is what the ECO judges.
set reverted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        continue
    }
    set old_master [lindex [dict get $cells_before $name] 0]
    if {[[$inst getMaster] getName] eq $old_master} {
        continue
    }
    set box [$inst getBBox]
    set fits 1
    foreach other [eco1_start_neighbours $box $cells_before] {
        if {$other ne $inst} {
            set fits 0
            break
        }
    }
    if {!$fits} {
        $inst swapMaster [[ord::get_db] findMaster $old_master]
        incr reverted
    }
}
puts "eco1: $reverted resized start cells took their old size back"
set repaired [eco_timing_figures repaired]

# Legalize the new cells around the locked start cells
set locked {}
set free 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
        lassign [dict get $cells_before $name] old_master location orient
        if {[$inst getLocation] eq $location && [$inst getOrient] eq $orient
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
            continue
        }
    }
    incr free
}
puts "eco1: $free cells to legalize, [llength $locked] locked"
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Free the wires of every net whose pins changed or moved
set touched [dict create]
set new_cells 0
set resized_cells 0
set moved_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr new_cells
    } else {
        lassign [dict get $cells_before $name] old_master location orient
        set same_place [expr {[$inst getLocation] eq $location && [$inst getOrient] eq $orient}]
        if {[[$inst getMaster] getName] ne $old_master} {
            incr resized_cells
        } elseif {$same_place} {
            continue
        }
        if {!$same_place} {
            incr moved_cells
        }
    }
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && [eco_signal_net [$pin getNet]]} {
            dict set touched [[$pin getNet] getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[eco_signal_net $net]} {
        set name [$net getName]
        if {![dict exists $pins_before $name]
            || [dict get $pins_before $name] ne [lsort [lmap pin [$net getITerms] {$pin getId}]]} {
            dict set touched $name 1
        }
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
puts "eco1: $new_cells new, $resized_cells resized and $moved_cells moved cells, [dict size $touched] nets changed, $freed wires freed"
if {$moved_cells > 0} {
    utl::error FLW 754 "Legalization moved $moved_cells start cells."
}

# Route the changed nets globally
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/5_4_eco1_congestion.rpt
global_connect
set open_nets {}
foreach net [$block getNets] {
    if {[eco_signal_net $net] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open_nets [$net getName]
    }
}
set channel [open $::env(REPORTS_DIR)/5_4_eco1_nets.rpt w]
puts $channel [join [lsort $open_nets] \n]
close $channel
puts "eco1: [llength $open_nets] nets to route, listed in 5_4_eco1_nets.rpt"
write_db $placed_db

# Keep the start's fillers that no new cell overlaps, for the route session to put back
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [[$inst getMaster] getName] ne [lindex [dict get $cells_before $name] 0]} {
        lappend changed_cells $name
    }
}
set channel [open $fillers_file w]
puts $channel [list set eco1_fillers $fillers]
puts $channel [list set eco1_changed_cells $changed_cells]
close $channel
set repair_time [expr {[clock seconds] - $start_time}]

# Route, fill and time in a session of its own
# A detailed route that stops on DRT-1231 frees the named nets, saves, and exits with 3, so that
# the next attempt starts from that save in a fresh session.
set ::env(ECO_ROUTE_OUTPUT) $routed_db
set ::env(ECO_ROUTE_FIGURES) $after_file
set ::env(ECO1_FILLERS) $fillers_file
set route_input $placed_db
for {set attempt 1} {1} {incr attempt} {
    set ::env(ECO_ROUTE_INPUT) $route_input
    set ::env(ECO_ROUTE_RETRY) $::env(OBJECTS_DIR)/5_4_eco1_retry_$attempt.odb
    puts "eco1: route session $attempt from [file tail $route_input]"
    set status 0
    if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $threads \
                    $eco1_dir/eco1_route.tcl >@ stdout 2>@ stderr} message options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] ne "CHILDSTATUS"} {
            utl::error FLW 757 "Route session $attempt did not run: $message"
        }
        set status [lindex $code 2]
    }
    if {$status == 3 && $attempt < 3} {
        set route_input $::env(ECO_ROUTE_RETRY)
        continue
    }
    if {$status != 0} {
        utl::error FLW 758 "Route session $attempt failed with status $status."
    }
    break
}
if {![file exists $after_file]} {
    utl::error FLW 755 "The route session wrote no figures to $after_file."
}
source $after_file
set total_time [expr {[clock seconds] - $start_time}]

# Judge and report
set misses {}
foreach corner $::env(CORNERS) {
    foreach check {setup hold} {
        if {[dict get $after $corner $check failing] > 0} {
            lappend misses "$check at $corner"
        }
    }
}
foreach check {slew capacitance} {
    if {[dict get $after $check] > 0} {
        lappend misses "max $check"
    }
}
if {$route_violations != 0} {
    set verdict "FAIL (router violations $route_violations)"
} elseif {[llength $misses]} {
    set verdict "FAIL (timing miss: [join $misses {, }])"
} else {
    set verdict PASS
}
set channel [open $report_file w]
puts $channel "Borax-TSE ECO 1"
puts $channel ""
puts $channel "start $::env(ECO1_START)"
puts $channel "plan $::env(ECO1_PLAN): [llength $eco1_plan] registers, enables [join [dict keys $enables] {, }]"
puts $channel "hold cell $hold_cell; margins setup $setup_margin ps, hold $hold_margin ps, slew $slew_margin %; layer adjustment $layer_adjustment"
puts $channel "cells: $new_cells new ([llength $added] hold cells, $inverters inverters, $drivers enable buffers, the rest repair buffers), $resized_cells resized ($reverted more took their old size back), $moved_cells moved"
puts $channel "fillers: [llength $fillers] removed, $fillers_kept put back, $fillers_new new"
puts $channel "nets: $renamed renamed, [dict size $touched] changed, [llength $open_nets] routed again"
puts $channel "route sessions: $attempt, router violations: $route_violations"
puts $channel [format "time: %.1f min to placement, %.1f min in all" [expr {$repair_time / 60.0}] [expr {$total_time / 60.0}]]
puts $channel ""
puts $channel [format "%-8s %-6s %-10s %14s %14s %14s" corner check figure before repaired routed]
foreach corner $::env(CORNERS) {
    foreach check {setup hold} {
        foreach figure {wns tns failing} {
            puts $channel [format "%-8s %-6s %-10s %14.3f %14.3f %14.3f" $corner $check $figure \
                               [dict get $before $corner $check $figure] [dict get $repaired $corner $check $figure] \
                               [dict get $after $corner $check $figure]]
        }
    }
}
foreach check {slew capacitance} {
    puts $channel [format "%-8s %-6s %-10s %14d %14d %14d" all max $check \
                       [dict get $before $check] [dict get $repaired $check] [dict get $after $check]]
}
puts $channel ""
puts $channel "eco1: $verdict"
close $channel
puts [exec cat $report_file]
if {$verdict ne "PASS"} {
    utl::error FLW 756 "ECO 1 $verdict, see $report_file."
}

# Write the patched block
file copy -force $routed_db $output
write_sdc -no_timestamp [file rootname $output].sdc
puts "eco1: wrote $output"
