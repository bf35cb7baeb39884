# Borax-TSE post-route timing ECO

source [file join [file dirname [info script]] eco_common.tcl]
set eco_dir [file dirname [file normalize [info script]]]
eco_require {BORAX_SDC RCX_RULES FILL_CELLS CORNERS OPENROAD_EXE}
if {[lsort $::env(CORNERS)] ne {fast slow}} {
    utl::error FLW 707 "The ECO needs the corners slow and fast, not $::env(CORNERS)."
}

# Route a placed database in sessions of their own, and return the number of sessions
# A detailed route that stops on DRT-1231 leaves its session unfit for a second route, so the
# route session frees the nets that it names, saves, and the next attempt starts from that save.
proc eco_route_sessions {input output figures stem threads eco_dir} {
    set ::env(ECO_ROUTE_FIGURES) $figures
    set ::env(ECO_ROUTE_OUTPUT) $output
    set route_input $input
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        set ::env(ECO_ROUTE_INPUT) $route_input
        set ::env(ECO_ROUTE_RETRY) $::env(OBJECTS_DIR)/${stem}_retry_$attempt.odb
        puts "eco: route session $attempt from [file tail $route_input]"
        set status 0
        if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $threads \
                        $eco_dir/eco_route.tcl >@ stdout 2>@ stderr} message options]} {
            set code [dict get $options -errorcode]
            if {[lindex $code 0] ne "CHILDSTATUS"} {
                utl::error FLW 720 "Route session $attempt did not run: $message"
            }
            set status [lindex $code 2]
        }
        if {$status == 3} {
            set route_input $::env(ECO_ROUTE_RETRY)
            continue
        }
        if {$status != 0} {
            utl::error FLW 721 "Route session $attempt failed with status $status."
        }
        if {![file exists $figures]} {
            utl::error FLW 722 "The route session wrote no figures to $figures."
        }
        return $attempt
    }
    utl::error FLW 704 "Detailed routing still stops on DRT-1231 after three sessions."
}

# Settings
set setup_margin [eco_setting ECO_SETUP_MARGIN 10]
set hold_margin [eco_setting ECO_HOLD_MARGIN 8]
set slew_margin [eco_setting ECO_SLEW_MARGIN 10]
set cell_padding [eco_setting ECO_CELL_PADDING 2]
set max_displacement [eco_setting ECO_MAX_DISPLACEMENT 10]
set accept_miss [eco_setting ECO_ACCEPT_MISS 0]
set threads [eco_setting NUM_CORES 1]
puts "eco: margins setup $setup_margin ps, hold $hold_margin ps, slew $slew_margin %;\
      padding $cell_padding sites, displacement $max_displacement um, accept miss $accept_miss"

# Files
set input [file join $::env(RESULTS_DIR) [eco_setting ECO_INPUT 5_route_base.odb]]
set output [file join $::env(RESULTS_DIR) [eco_setting ECO_OUTPUT 5_route.odb]]
set renamed_db $::env(OBJECTS_DIR)/5_4_eco_input.odb
set placed_db $::env(OBJECTS_DIR)/5_4_eco_placed.odb
set routed_db $::env(OBJECTS_DIR)/5_4_eco_routed.odb
set after_file $::env(OBJECTS_DIR)/5_4_eco_after.tcl
set before_spef $::env(OBJECTS_DIR)/5_4_eco_before.spef
set report_file $::env(REPORTS_DIR)/5_4_eco.rpt

# Remove the old output so that a failed ECO leaves no routed block for the final stage
set freed_file $::env(OBJECTS_DIR)/5_4_eco_freed.txt
file delete $output [file rootname $output].sdc $routed_db $after_file $report_file $freed_file
set start_time [clock seconds]

# Take the balance buffers out of late port register leaves, in sessions of their own
# (port_trim.tcl): the joined nets are routed, and the ECO starts from that routed block.
set port_trim_on [eco_setting ECO_PORT_TRIM 1]
set port_target [eco_setting ECO_PORT_TARGET 40]
set ports_report $::env(REPORTS_DIR)/5_4_eco_ports.rpt
set ports_placed $::env(OBJECTS_DIR)/5_4_ports_placed.odb
set ports_routed $::env(OBJECTS_DIR)/5_4_ports_routed.odb
set ports_figures $::env(OBJECTS_DIR)/5_4_ports_after.tcl
file delete $ports_report $ports_placed $ports_routed $ports_figures
set ports_removed 0
if {$port_trim_on == 1} {
    set ::env(ECO_PORTS_INPUT) $input
    set ::env(ECO_PORTS_OUTPUT) $ports_placed
    set ::env(ECO_PORTS_REPORT) $ports_report
    set ::env(ECO_PORT_TARGET) $port_target
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $threads $eco_dir/eco_ports.tcl >@ stdout 2>@ stderr
    if {![file exists $ports_report]} {
        utl::error FLW 727 "The port session wrote no report to $ports_report."
    }
    regexp {buffers taken out: (\d+)} [exec cat $ports_report] -> ports_removed
    if {$ports_removed > 0} {
        if {![file exists $ports_placed]} {
            utl::error FLW 728 "The port session took out $ports_removed buffers and wrote no database."
        }
        set ports_sessions [eco_route_sessions $ports_placed $ports_routed $ports_figures 5_4_ports $threads $eco_dir]
        source $ports_figures
        if {$route_violations != 0} {
            utl::error FLW 729 "Routing the joined port leaves left $route_violations violations."
        }
        puts "eco: $ports_removed balance buffers taken out and their nets routed in $ports_sessions sessions"
        set input $ports_routed
    }
}

# Make the refused-beat mend in gates and put the pins where release 1.1 has them, in a session of
# its own (eco_mend_session.tcl). Netlist edits inside this session leave the parasitics estimator
# inconsistent (EST-0104) and a second incremental global route breaks the routes of untouched nets
# (RSZ-0074), so the ECO starts again from the mended block. The synthesis read rtl/ without
# eco/refused_beat.patch, and the sign-off's equiv check proves the result against the synthesis of
# rtl/ itself. The pins come from release 1.1's abstract, so that the block drops into its place.
set mended_db $::env(OBJECTS_DIR)/5_4_eco_mended.odb
set mend_figures $::env(OBJECTS_DIR)/5_4_eco_mend.tcl
set ::env(ECO_MEND_INPUT) $input
set ::env(ECO_MEND_OUTPUT) $mended_db
set ::env(ECO_MEND_FIGURES) $mend_figures
set ::env(ECO_MEND_ABSTRACT) [file join $eco_dir .. .. handoff eco1 borax_tse.lef]
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $threads $eco_dir/eco_mend_session.tcl \
    > $::env(OBJECTS_DIR)/5_4_eco_mend.log 2>@ stderr
if {![file exists $mend_figures] || ![file exists $mended_db]} {
    utl::error FLW 771 "The mend session wrote no block or no figures (5_4_eco_mend.log)."
}
source $mend_figures
puts "eco: mend: $mend_enables write enables gated, $mend_status status bits, $mend_pins pins moved, $mend_cells cells added"
set input $mended_db

eco_load $input
set block [ord::get_db_block]

# Rename nets that carry an instance's name
set renamed [eco_rename_nets]
write_db $renamed_db

# Extract the routed block in a session of its own
# OpenRCX reorders the wires that it extracts, and the detailed router then takes the old wires
# for broken (DRT-0206), so no database that is routed later is extracted in place.
set ::env(ECO_EXTRACT_INPUT) $renamed_db
set ::env(ECO_EXTRACT_SPEF) $before_spef
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $threads $eco_dir/eco_extract.tcl >@ stdout 2>@ stderr

# Time the routed block
# The SPEF comes first, since the SDC's port budgets count from the register nearest the mean
# clock arrival, which at_mean_arrival picks as the SDC is read.
eco_read_spef $before_spef
eco_read_constraints
set before [eco_timing_figures before]

# Hold the scan enable tree
# The tree reaches every scan flop and clock gate, and its nets keep their wires. Repair drops the
# wires of every net on a cell that it resizes, so no cell on the tree is given to it.
set scan_enable_nets [eco_scan_enable_nets]
set scan_enable_names [dict create]
set scan_enable_cells [dict create]
foreach net $scan_enable_nets {
    dict set scan_enable_names [$net getName] 1
    foreach pin [$net getITerms] {
        dict set scan_enable_cells [[$pin getInst] getName] 1
    }
}
set scan_enable_sta_nets {}
foreach name [dict keys $scan_enable_names] {
    lappend scan_enable_sta_nets {*}[get_nets $name]
}
set tree_buffers [get_cells -of_objects [get_pins -of_objects $scan_enable_sta_nets -filter "direction == output"]]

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
set shapes [dict create]
set cells_before [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $shapes [$master getName]]} {
        dict set shapes [$master getName] [eco_master_shape $master]
    }
    dict set cells_before [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[eco_signal_net $net]} {
        dict set pins_before [$net getName] [lsort [lmap pin [$net getITerms] {$pin getId}]]
    }
}

# Step the drivers of port register leaves still beyond the target by a flavour (port_trim.tcl)
set port_swaps {}
set port_spread {}
if {$port_trim_on == 1} {
    source [file join $eco_dir .. hooks port_registers.tcl]
    source [file join $eco_dir port_trim.tcl]
    set port_registers [port_registers::find]
    set port_swaps [port_trim::flavour $port_registers $port_target]
    set port_spread [port_trim::spread [dict get [port_trim::leaves $port_registers] leaves]]
}

# Swap cells on failing setup paths to a faster flavour of the same shape
# A flavour swap keeps the cell's shapes, so its wires stay valid and it is timed on the extracted
# parasitics. It is made ahead of the incremental global route, which would take a resized cell's
# nets for changed and drop their wires. The main targets are the hold buffers that the flow put
# on the input ports' paths: after extraction they keep up to 130 ps of hold slack at FF and cost
# their paths about 420 ps at SS (run 10). A cell is swapped one step (RVT to LVT, LVT to SLVT)
# while the hold slack through its output keeps swap_hold_room above the hold margin and the SLVT
# share stays under slvt_limit; a swap that lies on a path that then misses the hold margin is undone.
set swap_hold_room [eco_setting ECO_SWAP_HOLD_ROOM 10]
set slvt_limit [eco_setting ECO_SLVT_LIMIT 22]
set flavour_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        incr flavour_cells
        if {$flavour eq "SL"} {
            incr slvt_cells
        }
    }
}
# {instance name: sta output pin} of the cells whose outputs lie on a path
proc eco_path_outputs {path_end} {
    set outputs [dict create]
    foreach point [get_property $path_end points] {
        set sta_pin [get_property $point pin]
        set pin [sta::sta_to_db_pin $sta_pin]
        if {$pin eq "NULL" || [[$pin getMTerm] getIoType] ne "OUTPUT"} {
            continue
        }
        dict set outputs [[$pin getInst] getName] $sta_pin
    }
    return $outputs
}
set swaps [dict create]
set swap_count {R 0 L 0}
set undone 0
for {set round 1} {$round <= 4} {incr round} {
    # Gather the cells first: a swap invalidates the path ends that find_timing_paths returned
    set candidates [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin \
                          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set candidates [dict merge $candidates [eco_path_outputs $path_end]]
    }
    # Slacks are read only once the path ends are no longer used, since reading them can start a
    # search that frees the path ends
    dict for {name sta_pin} $candidates {
        dict set candidates $name [get_property $sta_pin slack_min]
    }
    puts "eco: swap round $round: [dict size $candidates] cells on paths within the setup margin"
    set round_swaps [dict create]
    dict for {name room} $candidates {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        if {![regexp {^(.*)_(L|R)$} [$master getName] -> stem flavour]} {
            continue
        }
        set faster [[ord::get_db] findMaster ${stem}_[dict get {R L L SL} $flavour]]
        if {$faster eq "NULL" || [eco_master_shape $faster] ne [dict get $shapes [$master getName]]} {
            continue
        }
        if {$flavour eq "L" && 100.0 * ($slvt_cells + 1) / $flavour_cells > $slvt_limit} {
            continue
        }
        if {$room eq "" || $room eq "INF" || $room > 1e6 || $room < $hold_margin + $swap_hold_room} {
            continue
        }
        if {![dict exists $shapes [$faster getName]]} {
            dict set shapes [$faster getName] [eco_master_shape $faster]
        }
        $inst swapMaster $faster
        dict set round_swaps $name [$master getName]
        if {$flavour eq "L"} {
            incr slvt_cells
        }
    }
    if {![dict size $round_swaps]} {
        break
    }
    # Undo the swaps of this round that lie on a path that now misses the hold margin
    for {set pass 1} {$pass <= 5} {incr pass} {
        set reverted 0
        set names {}
        foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                              -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            lappend names {*}[dict keys [eco_path_outputs $path_end]]
        }
        foreach name [lsort -unique $names] {
            if {![dict exists $round_swaps $name]} {
                continue
            }
            set inst [$block findInst $name]
            if {[string match *_SL [[$inst getMaster] getName]]} {
                incr slvt_cells -1
            }
            $inst swapMaster [[ord::get_db] findMaster [dict get $round_swaps $name]]
            dict unset round_swaps $name
            incr reverted
        }
        incr undone $reverted
        if {$reverted == 0} {
            break
        }
    }
    dict for {name old} $round_swaps {
        regexp {_(L|R)$} $old -> flavour
        dict incr swap_count $flavour
        if {![dict exists $swaps $name]} {
            dict set swaps $name $old
        }
    }
    puts [format "eco: swap round %d: %d cells to a faster flavour; setup at slow %.1f ps; SLVT %.1f%%" $round \
              [dict size $round_swaps] [worst_slack -max -corner slow] [expr {100.0 * $slvt_cells / $flavour_cells}]]
}
set swapped [dict size $swaps]
puts "eco: $swapped cells swapped to a faster flavour ([dict get $swap_count R] RVT to LVT,\
      [dict get $swap_count L] LVT to SLVT), $undone swaps undone for hold"
set swapped_report [list $swapped [dict get $swap_count R] [dict get $swap_count L] $undone \
                        [expr {100.0 * $slvt_cells / $flavour_cells}]]

# Give repair no net or buffer of the scan enable tree
# The flops and gates on it stay free during the slew and capacitance repair, since a register's
# output can drive other registers' scan inputs alone, and with every load held the repair stops
# on RSZ-3006 (run 27, as in release 1.2's ECO).
set_dont_touch $scan_enable_sta_nets
set_dont_touch $tree_buffers
puts "eco: holding [dict size $scan_enable_names] scan enable nets and their buffers"

# Start the incremental global route
# Nets that the repair changes fall back to estimates from their global routes, and the SPEF is read
# again over the estimates for every other net.
global_route -start_incremental
estimate_parasitics -global_routing
eco_read_spef $before_spef


# Repair slew and capacitance
puts "eco: repairing slew and capacitance, slew margin $slew_margin %"
repair_design -slew_margin $slew_margin -verbose

# Hold the flops and gates on the scan enable through the setup repair
set_dont_touch [get_cells -of_objects $scan_enable_sta_nets]
puts "eco: holding the [dict size $scan_enable_cells] cells on the scan enable nets"

# Repair setup by sizing and pin swaps
# Buffering moves stop with RSZ-0074 on a routed block, because they rebuild nets from global
# routes that no longer reach every pin.
puts "eco: repairing setup, margin $setup_margin ps"
repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap -verbose

# Free the flops and clock gates for the shift balance and the hold repair
# Both only add buffers ahead of inputs, which leaves the scan enable pins alone.
unset_dont_touch [get_cells -of_objects $scan_enable_sta_nets]
set_dont_touch $tree_buffers

# Balance ring_clk against clk for the shift mode
# The tester clocks clk and ring_clk in phase there, and the clk tree arrives some 300 ps after the
# ring_clk tree, so the three registers that launch from ring_clk into clk miss hold in that mode,
# while the functional mode has no hold check on them. Delay buffers on those data paths alone
# would break their functional bound of one clk period at SS, so a chain of buffers goes ahead of
# the ring_clk tree first. It moves every ring_clk register alike and scales with the corner as the
# clk tree does. The ring ports count from the mean ring_clk arrival, and the paths inside the ring
# domain share the chain, so neither moves by more than the chain's slew changes the tree; the
# ring_in registers lost up to 8 ps of hold at FF that way (run 27), so the hold repair comes after
# the balance. The chain must leave the 18 paths from clk into ring_clk
# their hold, so it aims at the middle of the window that both directions give, or shift_guard inside
# the clk to ring_clk side where the window is shut. The chain only grows, since taking a buffer out
# of the clock net stops the incremental global route (GRT-0013), so the first round counts from a
# delay per buffer above the kit's. Delay buffers then go ahead of the ring_clk to clk endpoints
# that still miss. A session of its own times both directions in shift (eco_shift_hold.tcl) each
# round, and the delay per buffer comes from the last chain round. The HB delay cells are barred by
# the dont-use list, so the slow flavour of BUFx2 serves as the delay cell here and for hold.
set delay_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
set serial 0
set shift_db $::env(OBJECTS_DIR)/5_4_eco_shift.odb
set shift_figures $::env(OBJECTS_DIR)/5_4_eco_shift.tcl
set shift_steps [eco_setting ECO_SHIFT_STEPS {slow 25 fast 13}]
set shift_guard [eco_setting ECO_SHIFT_GUARD 20]
set chain_buffers {}
set data_buffers {}
set shift_before {}
set chain_done 0
set last_short {}
set last_count 0
for {set round 1} {$round <= 8} {incr round} {
    write_db $shift_db
    set ::env(ECO_SHIFT_INPUT) $shift_db
    set ::env(ECO_SHIFT_SPEF) $before_spef
    set ::env(ECO_SHIFT_FIGURES) $shift_figures
    file delete $shift_figures
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $threads $eco_dir/eco_shift_hold.tcl >@ stdout 2>@ stderr
    if {![file exists $shift_figures]} {
        utl::error FLW 742 "The shift hold session wrote no figures to $shift_figures."
    }
    source $shift_figures
    if {$round == 1} {
        set shift_before $shift_hold
    }

    # Find each corner's window, and each ring_clk to clk endpoint's miss
    set short [dict create]
    set room [dict create]
    set pin_short [dict create]
    foreach entry $shift_hold {
        lassign $entry corner direction pin_name slack
        if {$direction eq "ring_to_core"} {
            set value [expr {$hold_margin - $slack}]
            if {![dict exists $short $corner] || $value > [dict get $short $corner]} {
                dict set short $corner $value
            }
            if {$value > 0} {
                dict set pin_short $pin_name $corner $value
            }
        } else {
            set value [expr {$slack - $hold_margin}]
            if {![dict exists $room $corner] || $value < [dict get $room $corner]} {
                dict set room $corner $value
            }
        }
    }

    # Take each corner's delay per buffer from the last chain round
    if {$last_count != 0} {
        foreach corner $::env(CORNERS) {
            set step [expr {([dict get $last_short $corner] - [dict get $short $corner]) / double($last_count)}]
            if {$step > 1.0} {
                dict set shift_steps $corner $step
            }
        }
    }
    set last_count 0
    foreach corner $::env(CORNERS) {
        puts [format "eco: shift round %d at %s: ring_clk to clk %.1f ps short, clk to ring_clk %.1f ps of room, %.1f ps a buffer" \
                  $round $corner [dict get $short $corner] [dict get $room $corner] [dict get $shift_steps $corner]]
    }

    # Move the chain towards the window at every corner
    if {!$chain_done} {
        set change ""
        foreach corner $::env(CORNERS) {
            set low [dict get $short $corner]
            set high [dict get $room $corner]
            if {$low <= 0 && $high >= 0} {
                set target 0
            } elseif {$low <= $high} {
                set target [expr {($low + $high) / 2.0}]
            } else {
                set target [expr {$high - $shift_guard}]
            }
            set count [expr {int(floor($target / [dict get $shift_steps $corner]))}]
            if {$change eq "" || $count < $change} {
                set change $count
            }
        }
        if {$change > 0 && $round < 8} {
            set last_short $short
            set last_count $change
            set port_net [[$block findBTerm ring_clk] getNet]
            lassign [[[lindex [$port_net getITerms] 0] getInst] getLocation] x y
            for {set i 0} {$i < $change} {incr i} {
                set name eco_ring_clk_$serial
                incr serial
                set root_pins {}
                foreach iterm [$port_net getITerms] {
                    lappend root_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                }
                set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $root_pins \
                                -buffer_name $name -net_name ${name}_net \
                                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
                if {$buffer eq "" || [$block findInst [get_full_name $buffer]] eq "NULL"} {
                    utl::error FLW 743 "insert_buffer did not create $name on ring_clk."
                }
                lappend chain_buffers [get_full_name $buffer]
            }
            puts "eco: shift round $round, [llength $chain_buffers] buffers ahead of the ring_clk tree"
            continue
        }
        set chain_done 1
    }

    # Delay the ring_clk to clk endpoints that still miss
    foreach corner $::env(CORNERS) {
        if {[dict get $room $corner] < 0} {
            utl::error FLW 745 [format "Shift hold from clk into ring_clk misses by %.1f ps at %s with the chain in place." \
                                    [expr {-[dict get $room $corner]}] $corner]
        }
    }
    if {![dict size $pin_short]} {
        break
    }
    if {$round == 8} {
        utl::error FLW 746 "Shift mode hold between ring_clk and clk still misses after seven rounds: $shift_hold"
    }
    dict for {pin_name corners} $pin_short {
        set count 0
        dict for {corner value} $corners {
            set count [expr {max($count, int(ceil($value / [dict get $shift_steps $corner])))}]
        }
        set pin [get_pins $pin_name]
        set load [sta::sta_to_db_pin $pin]
        lassign [[$load getInst] getLocation] x y
        for {set i 0} {$i < $count} {incr i} {
            set name eco_shift_$serial
            incr serial
            set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name $name \
                            -net_name ${name}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
            if {$buffer eq "" || [$block findInst [get_full_name $buffer]] eq "NULL"} {
                utl::error FLW 743 "insert_buffer did not create $name before $pin_name."
            }
            lappend data_buffers [get_full_name $buffer]
        }
        set setup_slack [get_property $pin slack_max]
        puts [format "eco: shift round %d, %d buffers before %s, functional setup slack %.1f ps" \
                  $round $count $pin_name $setup_slack]
        if {$setup_slack < $setup_margin} {
            utl::error FLW 744 [format "The shift hold buffers before %s leave %.1f ps of functional setup slack." $pin_name $setup_slack]
        }
    }
}
set shift_buffers [concat $chain_buffers $data_buffers]
puts "eco: [llength $chain_buffers] buffers ahead of the ring_clk tree, [llength $data_buffers] ahead of ring_clk to clk endpoints"

puts "eco: repairing hold, margin $hold_margin ps"
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

# Buffer the hold misses that repair_timing left (RSZ-0064)
# A buffer goes only where the endpoint has a setup check with room for it, and stays only if
# setup still meets its margin.
set buffer_delay 25
set hold_buffers {}
set hold_skipped {}
for {set round 1} {$round <= 3} {incr round} {
    set misses {}
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 \
                          -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$path_end slack] < 0} {
            lappend misses [$path_end pin]
        }
    }
    if {![llength $misses]} {
        break
    }
    puts "eco: round $round, [llength $misses] hold misses left after repair_timing"
    set inserted 0
    foreach pin $misses {
        set pin_name [get_full_name $pin]
        set setup_slack [get_property $pin slack_max]
        if {$setup_slack eq "" || $setup_slack eq "INF" || $setup_slack > 1e6} {
            lappend hold_skipped "$pin_name: no setup check"
            continue
        }
        if {$setup_slack < $setup_margin + $buffer_delay} {
            lappend hold_skipped [format "%s: setup slack %.1f ps" $pin_name $setup_slack]
            continue
        }
        while {[$block findInst eco_hold_$serial] ne "NULL" || [$block findNet eco_hold_${serial}_net] ne "NULL"} {
            incr serial
        }
        set name eco_hold_$serial
        incr serial
        set placement {}
        set load [sta::sta_to_db_pin $pin]
        if {$load ne "NULL"} {
            lassign [[$load getInst] getLocation] x y
            set placement [list -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
        }
        # insert_buffer may add a suffix to the name, so the name is taken from the new instance
        set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name $name -net_name ${name}_net {*}$placement]
        if {$buffer eq "" || [$block findInst [get_full_name $buffer]] eq "NULL"} {
            utl::error FLW 717 "insert_buffer did not create $name before $pin_name."
        }
        set name [get_full_name $buffer]
        set setup_slack [get_property $pin slack_max]
        if {$setup_slack < $setup_margin} {
            remove_buffers [get_cells $name]
            lappend hold_skipped [format "%s: buffer removed, setup slack %.1f ps" $pin_name $setup_slack]
            continue
        }
        puts "eco: $name before $pin_name"
        lappend hold_buffers $name
        incr inserted
    }
    if {$inserted == 0} {
        break
    }
}
set channel [open $::env(REPORTS_DIR)/5_4_eco_hold_skipped.rpt w]
puts $channel [join [lsort -unique $hold_skipped] \n]
close $channel
puts "eco: [llength $hold_buffers] hold buffers of our own, [llength [lsort -unique $hold_skipped]] endpoints left"

puts "eco: after repair, changed nets estimated from global routes"
set repaired [eco_timing_figures repaired]

# Legalize new and changed cells around the locked rest
# New cells keep a gap of their own on both sides, so that the neighbours keep their pin access.
set locked {}
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $shapes [$master getName]]} {
        dict set shapes [$master getName] [eco_master_shape $master]
    }
    if {[dict exists $cells_before $name]} {
        lassign [dict get $cells_before $name] old_master location orient
        if {[dict get $shapes [$master getName]] eq [dict get $shapes $old_master]
            && [$inst getLocation] eq $location && [$inst getOrient] eq $orient} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
            continue
        }
    }
    lappend free $name
}
puts "eco: [llength $free] cells to legalize, [llength $locked] locked"
foreach name $free {
    dpl::set_padding_inst [$block findInst $name] $cell_padding $cell_padding
}
# A cell that finds no legal site within the displacement loses its padding, and if it still finds
# none the displacement doubles once. Each attempt and the cells it names go to the log.
set placement_log $::env(OBJECTS_DIR)/5_4_eco_placement.log
set unpadded {}
set displacement $max_displacement
for {set attempt 1} {1} {incr attempt} {
    file delete $placement_log
    if {![catch {tee -file $placement_log [list detailed_placement -max_displacement $displacement]} message]} {
        break
    }
    set channel [open $placement_log]
    set failed [regexp -all -inline {DPL-0035\]\s+(\S+)} [read $channel]]
    close $channel
    set failed [lmap {-> name} $failed {set name}]
    if {$attempt >= 3 || ![llength $failed]} {
        utl::error FLW 714 "Legalization of the new and changed cells failed: $message ([join $failed {, }])"
    }
    set repeated 0
    foreach name $failed {
        if {$name in $unpadded} {
            set repeated 1
        }
        dpl::set_padding_inst [$block findInst $name] 0 0
        lappend unpadded $name
    }
    if {$repeated} {
        set displacement [expr {2 * $max_displacement}]
    }
    puts "eco: legalization attempt $attempt left [join $failed {, }]; padding removed,\
          displacement $displacement um"
}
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
    set master [$inst getMaster]
    if {![dict exists $cells_before $name]} {
        incr new_cells
    } else {
        lassign [dict get $cells_before $name] old_master location orient
        set same_shape [expr {[dict get $shapes [$master getName]] eq [dict get $shapes $old_master]}]
        set same_place [expr {[$inst getLocation] eq $location && [$inst getOrient] eq $orient}]
        if {[$master getName] ne $old_master} {
            incr resized_cells
        }
        if {$same_shape && $same_place} {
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
    if {![eco_signal_net $net]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name]
        || [dict get $pins_before $name] ne [lsort [lmap pin [$net getITerms] {$pin getId}]]} {
        dict set touched $name 1
    }
}
set freed 0
foreach name [dict keys $touched] {
    if {[dict exists $scan_enable_names $name]} {
        utl::error FLW 719 "The ECO changed the pins of scan enable net $name."
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr freed
    }
}
puts "eco: $new_cells new, $resized_cells resized and $moved_cells moved cells, [dict size $touched] nets changed, $freed wires freed"

# Route the changed nets globally
# The loaded guides of the untouched nets take more room than their wires, so the incremental route
# can end with overflow on a block that routed clean. The detailed router judges the result.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
global_connect
foreach net $scan_enable_nets {
    if {[$net getWire] eq "NULL"} {
        utl::error FLW 725 "Scan enable net [$net getName] lost its wire."
    }
}

# Free every wire where the route scope is the whole block
# The detailed router reroutes a net in a box whose edge runs through one of its pins, and stops on
# DRT-1231 where every access point of that pin lies outside the box. Incremental sessions on this
# block met it on a new pin in each of five sessions (run 27), some of them scan enable pins. A
# full detailed route from the kept global routes met it on none, so the scope "all" frees every
# signal and clock wire and the router starts from the guides alone; "changed" routes only the
# nets freed above and those that the sessions free on DRT-1231.
set route_scope [eco_setting ECO_ROUTE_SCOPE all]
if {$route_scope eq "all"} {
    set cleared 0
    foreach net [$block getNets] {
        if {[eco_signal_net $net] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "eco: route scope all, $cleared more wires freed"
} elseif {$route_scope ne "changed"} {
    utl::error FLW 748 "ECO_ROUTE_SCOPE is $route_scope, not all or changed."
}

# List the nets that the router will route
# repair_timing drops the wires of every net that it tries a move on, kept or not, so this list
# is longer than the list of changed nets.
set open_nets {}
foreach net [$block getNets] {
    if {[eco_signal_net $net] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open_nets [$net getName]
    }
}
set channel [open $::env(REPORTS_DIR)/5_4_eco_nets.rpt w]
puts $channel [join [lsort $open_nets] \n]
close $channel
puts "eco: [llength $open_nets] nets to route, listed in 5_4_eco_nets.rpt"
unset_dont_touch $tree_buffers
unset_dont_touch $scan_enable_sta_nets
write_db $placed_db
set repair_time [expr {[clock seconds] - $start_time}]

# Route in sessions of their own
set attempt [eco_route_sessions $placed_db $routed_db $after_file 5_4_eco $threads $eco_dir]
if {![file exists $after_file]} {
    utl::error FLW 722 "The route session wrote no figures to $after_file."
}
source $after_file

# Swap the drivers of slew and capacitance misses left after routing to a faster flavour, in a
# session of its own (eco_slew.tcl). The swaps keep every shape, so no net is routed again.
set slew_figures $::env(OBJECTS_DIR)/5_4_eco_slew.tcl
file delete $slew_figures
set slew_swaps {}
set slew_refused {}
if {[dict get $after slew] + [dict get $after capacitance] > 0} {
    set ::env(ECO_SLEW_INPUT) $routed_db
    set ::env(ECO_SLEW_SPEF) $::env(OBJECTS_DIR)/5_4_eco_after.spef
    set ::env(ECO_SLEW_FIGURES) $slew_figures
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $threads $eco_dir/eco_slew.tcl >@ stdout 2>@ stderr
    if {![file exists $slew_figures]} {
        utl::error FLW 751 "The slew session wrote no figures to $slew_figures."
    }
    source $slew_figures
}
set freed_nets {}
if {[file exists $freed_file]} {
    set channel [open $freed_file]
    set freed_nets [split [string trim [read $channel]] \n]
    close $channel
}

# Time the routed block in the shift mode between ring_clk and clk
set ::env(ECO_SHIFT_INPUT) $routed_db
set ::env(ECO_SHIFT_SPEF) $::env(OBJECTS_DIR)/5_4_eco_after.spef
set ::env(ECO_SHIFT_FIGURES) $shift_figures
file delete $shift_figures
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $threads $eco_dir/eco_shift_hold.tcl >@ stdout 2>@ stderr
if {![file exists $shift_figures]} {
    utl::error FLW 747 "The shift hold session wrote no figures for the routed block."
}
source $shift_figures
set shift_after $shift_hold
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
foreach entry $shift_after {
    lassign $entry corner direction pin_name slack
    if {$slack < 0} {
        lappend misses "shift hold at $corner ($pin_name)"
    }
}
if {$route_violations != 0} {
    set verdict "FAIL (router violations)"
} elseif {[llength $misses] && $accept_miss != 1} {
    set verdict "FAIL (timing miss: [join $misses {, }])"
} elseif {[llength $misses]} {
    set verdict "FAIL (timing miss: [join $misses {, }]), database written because ECO_ACCEPT_MISS is 1"
} else {
    set verdict PASS
}

set channel [open $report_file w]
puts $channel "Borax-TSE post-route timing ECO"
puts $channel ""
puts $channel "input $input"
puts $channel "margins: setup $setup_margin ps, hold $hold_margin ps, slew $slew_margin %"
puts $channel "mend: $mend_enables macro write enables gated with srst, $mend_status status word bits cleared under srst, $mend_pins pins moved to release 1.1's places, $mend_cells cells added (5_4_eco_mend.log)"
puts $channel "cells: $new_cells new ([llength $hold_buffers] of them hold buffers of our own), $resized_cells resized, $moved_cells moved"
puts $channel [format "flavour swaps: %d cells (%d RVT to LVT, %d LVT to SLVT), %d undone for hold, SLVT share %.1f%%" {*}$swapped_report]
if {$port_trim_on == 1} {
    puts $channel "port balance: $ports_removed buffers taken out (5_4_eco_ports.rpt), [dict size $port_swaps] leaf drivers stepped a flavour, target $port_target ps"
    puts $channel "port registers before repair: [port_trim::format_spread $port_spread] from the mean"
    puts $channel "port registers routed: [port_trim::format_spread $port_spread_routed] from the mean"
} else {
    puts $channel "port balance: not trimmed (ECO_PORT_TRIM is $port_trim_on)"
}
puts $channel "legalization: [llength $unpadded] cells placed without padding, displacement $displacement um"
puts $channel "nets: $renamed renamed, [dict size $touched] changed, [llength $open_nets] routed again (route scope $route_scope)"
puts $channel "route sessions: $attempt, router violations: $route_violations"
foreach entry $freed_nets {
    lassign $entry net kind pin
    puts $channel "freed on DRT-1231: $kind net $net ($pin)"
}
puts $channel "slew repair after routing: [llength $slew_swaps] drivers swapped to a faster flavour, [llength $slew_refused] refused"
foreach entry $slew_swaps {
    lassign $entry inst old new load
    puts $channel "  $inst $old to $new for $load"
}
foreach line $slew_refused {
    puts $channel "  refused: $line"
}
puts $channel "hold endpoints left unbuffered: [llength [lsort -unique $hold_skipped]] (5_4_eco_hold_skipped.rpt)"
puts $channel "shift hold: [llength $chain_buffers] buffers ahead of the ring_clk tree, [llength $data_buffers] ahead of ring_clk to clk endpoints"
puts $channel [format "time: %.1f min repair, %.1f min in all" [expr {$repair_time / 60.0}] [expr {$total_time / 60.0}]]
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
puts $channel [format "%-8s %-13s %-48s %10s %10s" corner "shift hold" endpoint before routed]
foreach entry $shift_after {
    lassign $entry corner direction pin_name slack
    set first ""
    foreach old_entry $shift_before {
        if {[lindex $old_entry 0] eq $corner && [lindex $old_entry 2] eq $pin_name} {
            set first [format "%.3f" [lindex $old_entry 3]]
        }
    }
    puts $channel [format "%-8s %-13s %-48s %10s %10.3f" $corner $direction $pin_name $first $slack]
}
puts $channel ""
puts $channel "eco: $verdict"
close $channel
puts [exec cat $report_file]

if {[string match FAIL* $verdict] && !($accept_miss == 1 && $route_violations == 0)} {
    utl::error FLW 713 "ECO $verdict, see $report_file."
}

# Write the patched block
# The constraints are written from this session rather than copied, because the final stage reads
# them without ::clock_tree_built and would time the ports from an ideal clock.
file copy -force $routed_db $output
write_sdc -no_timestamp [file rootname $output].sdc
puts "eco: wrote $output"
if {$verdict ne "PASS"} {
    puts "eco: timing miss accepted by ECO_ACCEPT_MISS, the stage passes"
}
