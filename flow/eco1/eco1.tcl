# Borax-TSE ECO 1: hold enables on the load path

source [file join [file dirname [info script]] .. eco eco_common.tcl]
source [file join [file dirname [info script]] eco1_common.tcl]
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
set repair_rounds [eco_setting ECO1_REPAIR_ROUNDS 2]
set global_repair [eco_setting ECO1_GLOBAL_REPAIR 1]
set threads [eco_setting NUM_CORES 1]
puts "eco1: cell $hold_cell; margins setup $setup_margin ps, hold $hold_margin ps, slew $slew_margin %;\
      displacement $max_displacement um; global route layer adjustment $layer_adjustment;\
      repair on global routes $global_repair; at most $repair_rounds repair and route rounds"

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
    {*}[glob -nocomplain $::env(OBJECTS_DIR)/5_4_eco1_retry_*.odb $::env(OBJECTS_DIR)/5_4_eco1_placed_*.odb \
            $::env(OBJECTS_DIR)/5_4_eco1_repair_*.tcl]
set start_time [clock seconds]

eco_load $::env(ECO1_START)
set block [ord::get_db_block]
set renamed [eco_rename_nets]
write_db $start_db
set wired_before [eco1_wired_nets]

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
set cells_before [eco1_cells]
set pins_before [eco1_net_pins]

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

# Build each enable net as a tree of buffers over its hold cells
# Left to repair_design, the 2,048-load enable of run 17 became a chain of nine BUFx16f stages,
# 847 ps from the register to the last hold cell after routing. Here the loads are split at the
# median of the wider side until each group has at most leaf_fanout loads, a buffer at the load
# nearest each group's centre drives it, and the buffers are grouped again, at most upper_fanout
# each, until the enable driver has at most upper_fanout loads. repair_design then sizes and
# repeats. With groups of 8 above the leaves, the probe on the global routes took the 2,048-load
# enable through three levels and three repeaters, 55.8 ps short at slow, with one upper net
# alone at 222 ps; groups of 16 leave out a level and its repeater.
set leaf_fanout [eco_setting ECO1_TREE_LEAF_FANOUT 16]
set upper_fanout [eco_setting ECO1_TREE_UPPER_FANOUT 16]
set tree_masters [list [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R] [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] \
                      [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]]
if {"NULL" in $tree_masters} {
    utl::error FLW 759 "A buffer cell of the enable trees is missing."
}
puts "eco1: enable trees, leaf fanout $leaf_fanout, upper fanout $upper_fanout"

# Split items {x y pin} into groups of at most fanout, at the median of the wider side
proc eco1_split {items fanout} {
    if {[llength $items] <= $fanout} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [eco1_split [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                [eco1_split [lrange $sorted $half end] $fanout]]
}

set tree_buffers 0
proc eco1_tree {root leaf_fanout upper_fanout masters} {
    set block [ord::get_db_block]
    set items {}
    foreach pin [$root getITerms] {
        if {[$pin isInputSignal] && [string match eco1_hold_* [[$pin getInst] getName]]} {
            lassign [[$pin getInst] getLocation] x y
            lappend items [list $x $y $pin]
        }
    }
    set loads [llength $items]
    set level 0
    set fanout $leaf_fanout
    set counts {}
    while {[llength $items] > $upper_fanout} {
        set next {}
        set master [lindex $masters [expr {min($level, [llength $masters] - 1)}]]
        foreach group [eco1_split $items $fanout] {
            set name eco1_tree_$::tree_buffers
            incr ::tree_buffers
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            set x 0
            set y 0
            foreach item $group {
                lassign $item item_x item_y pin
                incr x $item_x
                incr y $item_y
                $pin disconnect
                $pin connect $net
            }
            # The buffer stands at the load nearest the group's centre, which is never inside a
            # macro or a keep-out, as the centre of a wide group can be.
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            set nearest {}
            foreach item $group {
                set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
                if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                    set nearest [list $distance [lindex $item 0] [lindex $item 1]]
                }
            }
            lassign $nearest -> x y
            [$buffer findITerm Y] connect $net
            [$buffer findITerm A] connect $root
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list $x $y [$buffer findITerm A]]
        }
        lappend counts [llength $next]
        set items $next
        set fanout $upper_fanout
        incr level
    }
    puts "eco1: tree on [$root getName]: $loads loads, buffers by level from the loads: [join $counts {, }]"
}
foreach enable_name [dict keys $enables] {
    foreach root [dict get $enables $enable_name] {
        eco1_tree $root $leaf_fanout $upper_fanout $tree_masters
    }
}
global_connect

# Repair the new nets and any path they break
# The edits were made on the database, outside the estimator's watch, so the parasitics are
# estimated again from placement, and the nets whose pins did not change take release 1.0's
# extraction back. A changed net keeps its name, so it is left out of the extraction that it
# reads, or it would get its old wiring.
set pins_now [eco1_net_pins]
set changed_nets [dict keys [dict filter $pins_now script {name pins} {
    expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}
}]]
puts "eco1: [llength $changed_nets] nets changed by the edits"
estimate_parasitics -placement
eco1_read_start_spef $before_spef $changed_nets $wired_before $::env(OBJECTS_DIR)/5_4_eco1_before_kept.spef

# Keep a resized start cell only where its new size fits at its place
# Legalization moves no start cell, so a start cell that repair made wider than the room beside
# it takes its old size back, and the timing after that is what the ECO judges.
set reverted [eco1_repair_kept $cells_before $slew_margin $setup_margin $hold_margin]
set repaired [eco_timing_figures repaired]

# Legalize the new cells around the locked start cells, and free the changed nets' wires
eco1_legalize $cells_before $max_displacement
set counts [eco1_free_changed $cells_before $pins_before]
if {[dict get $counts moved] > 0} {
    utl::error FLW 754 "Legalization moved [dict get $counts moved] start cells."
}

# Route the changed nets globally
# No congestion report: the router keeps the report's name by pointer, and after an incremental
# route it wrote the report to a file with a garbage name in the working folder (run 19). The
# congestion left shows as GRT-0115 in the log, and detailed routing must end with no violation.
global_route -end_incremental -allow_congestion
global_connect

# Repair again on the global routes of the changed nets
# Placement estimates cannot see the detours that the incremental global route takes (run 17,
# attempt 6: 242 slew misses after routing). The changed nets are timed on their global routes,
# the rest on release 1.0's extraction (eco1_global_estimate), and repair runs on that.
set global_changed [dict get $counts nets]
eco1_global_estimate $before_spef $global_changed $wired_before $::env(OBJECTS_DIR)/5_4_eco1_global
set global_routed [eco_timing_figures global_route]
set global_repaired {}
set global_counts [dict create new 0 resized 0 moved 0 changed 0 freed 0 nets {}]
set global_reverted 0
if {$global_repair} {
    global_route -start_incremental
    set cells_global [eco1_cells]
    set pins_global [eco1_net_pins]
    set global_reverted [eco1_repair_kept $cells_before $slew_margin $setup_margin $hold_margin]
    eco1_legalize $cells_before $max_displacement
    set global_counts [eco1_free_changed $cells_global $pins_global]
    set start_moved [eco1_moved $cells_before]
    if {$start_moved > 0} {
        utl::error FLW 764 "Legalization after the repair on global routes moved $start_moved start cells."
    }
    global_route -end_incremental -allow_congestion
    global_connect
    eco1_global_estimate $before_spef [lsort -unique [concat $global_changed [dict get $global_counts nets]]] \
        $wired_before $::env(OBJECTS_DIR)/5_4_eco1_global_repaired
    set global_repaired [eco_timing_figures global_repaired]
}
set open_nets [eco1_open_nets]
set channel [open $::env(REPORTS_DIR)/5_4_eco1_nets.rpt w]
puts $channel [join [lsort $open_nets] \n]
close $channel
puts "eco1: [llength $open_nets] nets to route, listed in 5_4_eco1_nets.rpt"

# Free the nets of pins that the detailed router cannot reach in a routed block
# Attempts 5 and 6 of run 17 each lost a route session to DRT-1231 on the same scan enable pin,
# although its net was not touched; the listed pins' nets are routed anew from the start.
set free_pins_file $eco1_dir/free_pins.txt
set freed_for_pins 0
foreach line [split [exec cat $free_pins_file] \n] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} {
        continue
    }
    set pin [$block findITerm $name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        utl::error FLW 760 "$free_pins_file names $name, which is no connected pin."
    }
    if {[[$pin getNet] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$pin getNet] getWire]
        incr freed_for_pins
        puts "eco1: freed net [[$pin getNet] getName] of pin $name"
    }
}
write_db $placed_db

# The start's fillers and cells, for the route sessions to put back the fillers that no new or
# resized cell overlaps
set channel [open $fillers_file w]
puts $channel [list set eco1_fillers $fillers]
puts $channel [list set eco1_start_masters [dict map {name entry} $cells_before {lindex $entry 0}]]
close $channel
set repair_time [expr {[clock seconds] - $start_time}]

# A probe stops here, after the global route and its repair. It writes no result of the stage.
if {[eco_setting ECO1_PROBE {}] eq "place"} {
    foreach corner $::env(CORNERS) {
        report_check_types -scenes $corner -max_slew -max_capacitance -violators \
            > $::env(REPORTS_DIR)/5_4_eco1_probe_electrical_$corner.rpt
        report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
            > $::env(REPORTS_DIR)/5_4_eco1_probe_setup_$corner.rpt
    }
    utl::error FLW 763 "ECO1_PROBE=place: stopped after the global route, as asked."
}

# Misses of a set of figures
proc eco1_misses {figures} {
    set misses {}
    foreach corner $::env(CORNERS) {
        foreach check {setup hold} {
            if {[dict get $figures $corner $check failing] > 0} {
                lappend misses "$check at $corner"
            }
        }
    }
    foreach check {slew capacitance} {
        if {[dict get $figures $check] > 0} {
            lappend misses "max $check"
        }
    }
    return $misses
}

# Run a script in a session of its own and return its exit status
proc eco1_session {script label} {
    if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::threads \
                    $script >@ stdout 2>@ stderr} message options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] ne "CHILDSTATUS"} {
            utl::error FLW 757 "$label did not run: $message"
        }
        return [lindex $code 2]
    }
    return 0
}

# Route, fill and time in a session of its own, then repair on the routed block's extraction
# and route again while misses remain, at most repair_rounds rounds in all.
# A detailed route that stops on DRT-1231 frees the named nets, saves, and exits with 3, so that
# the next attempt starts from that save in a fresh session.
foreach {name value} [list ECO1_SLEW_MARGIN $slew_margin ECO1_SETUP_MARGIN $setup_margin \
                          ECO1_HOLD_MARGIN $hold_margin ECO1_MAX_DISPLACEMENT $max_displacement \
                          ECO1_LAYER_ADJUSTMENT $layer_adjustment] {
    set ::env($name) $value
}
set ::env(ECO_ROUTE_OUTPUT) $routed_db
set ::env(ECO_ROUTE_FIGURES) $after_file
set ::env(ECO1_FILLERS) $fillers_file
set route_input $placed_db
set sessions 0
set rounds {}
for {set round 1} {1} {incr round} {
    for {set attempt 1} {1} {incr attempt} {
        incr sessions
        set ::env(ECO_ROUTE_INPUT) $route_input
        set ::env(ECO_ROUTE_RETRY) $::env(OBJECTS_DIR)/5_4_eco1_retry_${round}_$attempt.odb
        puts "eco1: round $round, route session $attempt from [file tail $route_input]"
        file delete $after_file
        set status [eco1_session $eco1_dir/eco1_route.tcl "Route session $attempt of round $round"]
        if {$status == 3 && $attempt < 3} {
            set route_input $::env(ECO_ROUTE_RETRY)
            continue
        }
        if {$status != 0} {
            utl::error FLW 758 "Route session $attempt of round $round failed with status $status."
        }
        break
    }
    if {![file exists $after_file]} {
        utl::error FLW 755 "The route session wrote no figures to $after_file."
    }
    source $after_file
    set misses [eco1_misses $after]
    lappend rounds [list $round routed $after $route_violations]
    puts "eco1: round $round routed, router violations $route_violations, misses: [expr {[llength $misses] ? [join $misses {, }] : {none}}]"
    if {$route_violations != 0 || ![llength $misses] || $round >= $repair_rounds} {
        break
    }
    set ::env(ECO1_REPAIR_INPUT) $routed_db
    set ::env(ECO1_REPAIR_SPEF) $::env(OBJECTS_DIR)/5_4_eco1_after.spef
    set ::env(ECO1_REPAIR_OUTPUT) $::env(OBJECTS_DIR)/5_4_eco1_placed_[expr {$round + 1}].odb
    set ::env(ECO1_REPAIR_FIGURES) $::env(OBJECTS_DIR)/5_4_eco1_repair_[expr {$round + 1}].tcl
    file delete $::env(ECO1_REPAIR_OUTPUT) $::env(ECO1_REPAIR_FIGURES)
    puts "eco1: round [expr {$round + 1}], repair on the routed block's extraction"
    set status [eco1_session $eco1_dir/eco1_repair.tcl "Repair session of round [expr {$round + 1}]"]
    if {$status != 0 || ![file exists $::env(ECO1_REPAIR_FIGURES)]} {
        utl::error FLW 761 "Repair session of round [expr {$round + 1}] failed with status $status."
    }
    source $::env(ECO1_REPAIR_FIGURES)
    lappend rounds [list [expr {$round + 1}] repaired $repair_figures $repair_counts]
    set route_input $::env(ECO1_REPAIR_OUTPUT)
}
set total_time [expr {[clock seconds] - $start_time}]

# Judge and report
set misses [eco1_misses $after]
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
puts $channel "cells in round 1: [dict get $counts new] new ([llength $added] hold cells, $inverters inverters, $drivers enable drivers, $tree_buffers enable tree buffers, the rest repair buffers), [dict get $counts resized] resized ($reverted more took their old size back), [dict get $counts moved] moved"
puts $channel "fillers: [llength $fillers] removed, $fillers_kept put back, $fillers_new new"
if {$global_repair} {
    puts $channel "repair on global routes: [dict get $global_counts new] new, [dict get $global_counts resized] resized ($global_reverted more took their old size back), [dict get $global_counts moved] new cells moved, [dict get $global_counts changed] nets changed"
}
puts $channel "nets in round 1: $renamed renamed, [dict get $counts changed] changed, [llength $open_nets] routed again, $freed_for_pins freed for the pins in free_pins.txt"
foreach entry $rounds {
    lassign $entry round kind figures extra
    if {$kind eq "repaired"} {
        puts $channel "round $round repair: [dict get $extra new] new, [dict get $extra resized] resized ([dict get $extra reverted] more took their old size back), [dict get $extra moved] moved cells, [dict get $extra changed] nets changed"
    }
    set line "round $round $kind:"
    foreach corner $::env(CORNERS) {
        foreach check {setup hold} {
            append line [format " %s %s %.1f ps (%d)" $check $corner [dict get $figures $corner $check wns] [dict get $figures $corner $check failing]]
        }
    }
    append line ", slew [dict get $figures slew], capacitance [dict get $figures capacitance]"
    if {$kind eq "routed"} {
        append line ", router violations $extra"
    }
    puts $channel $line
}
puts $channel "route sessions: $sessions, rounds: [llength [lsearch -all -index 1 $rounds routed]], router violations: $route_violations"
puts $channel [format "time: %.1f min to placement, %.1f min in all" [expr {$repair_time / 60.0}] [expr {$total_time / 60.0}]]
puts $channel ""
set columns [list before $before repaired $repaired global_route $global_routed]
if {$global_repair} {
    lappend columns global_repaired $global_repaired
}
lappend columns routed $after
set header [format "%-8s %-6s %-10s" corner check figure]
foreach {label figures} $columns {
    append header [format " %15s" $label]
}
puts $channel $header
foreach corner $::env(CORNERS) {
    foreach check {setup hold} {
        foreach figure {wns tns failing} {
            set line [format "%-8s %-6s %-10s" $corner $check $figure]
            foreach {label figures} $columns {
                append line [format " %15.3f" [dict get $figures $corner $check $figure]]
            }
            puts $channel $line
        }
    }
}
foreach check {slew capacitance} {
    set line [format "%-8s %-6s %-10s" all max $check]
    foreach {label figures} $columns {
        append line [format " %15d" [dict get $figures $check]]
    }
    puts $channel $line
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
