# Borax-TSE ECO common procedures

source $::env(SCRIPTS_DIR)/util.tcl

proc eco_setting {name default} {
    if {[env_var_exists_and_non_empty $name]} {
        return $::env($name)
    }
    return $default
}

proc eco_require {names} {
    foreach name $names {
        if {![env_var_exists_and_non_empty $name]} {
            utl::error FLW 700 "$name is not set."
        }
    }
}

proc eco_load {database} {
    if {![file exists $database]} {
        utl::error FLW 706 "ECO input $database does not exist."
    }
    puts "eco: loading $database"
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $database
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
        source $::env(FASTROUTE_TCL)
    } else {
        set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    }
    if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
        set_dont_use $::env(DONT_USE_CELLS)
    }
}

proc eco_read_constraints {{sdc ""}} {
    if {$sdc eq ""} {
        set sdc $::env(BORAX_SDC)
    }
    set ::clock_tree_built 1
    source $sdc
    set_propagated_clock [all_clocks]
}

# Rename nets that carry an instance's name, and return their count
# A net named like an instance (the scan hop buffers and their nets) breaks the netlist, where
# both share one scope, and the SPEF, whose reader takes NET:NODE for an instance pin.
proc eco_rename_nets {} {
    set block [ord::get_db_block]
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
    return $renamed
}

proc eco_signal_net {net} {
    return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# Nets of the scan_en port and of the buffer tree behind it
proc eco_scan_enable_nets {} {
    set block [ord::get_db_block]
    set port [$block findBTerm scan_en]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        utl::error FLW 716 "The block has no scan_en port net."
    }
    set nets [dict create]
    set queue [list [$port getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] $net
        foreach pin [$net getITerms] {
            set master [[$pin getInst] getMaster]
            if {![$pin isInputSignal] || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
                continue
            }
            foreach output [[$pin getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [dict values $nets]
}

proc eco_failing_endpoints {delay corner} {
    set count 0
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
                          -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$path_end slack] < 0} {
            incr count
        }
    }
    return $count
}

# Setup and hold at every corner, in ps
proc eco_timing_figures {label} {
    set figures [dict create]
    foreach corner $::env(CORNERS) {
        foreach {check delay flag} {setup max -max hold min -min} {
            dict set figures $corner $check wns [worst_slack $flag -corner $corner]
            dict set figures $corner $check tns [total_negative_slack $flag -corner $corner]
            dict set figures $corner $check failing [eco_failing_endpoints $delay $corner]
            puts [format "eco: %s: %s at %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $label $check $corner \
                      {*}[dict values [dict get $figures $corner $check]]]
        }
    }
    dict set figures slew [sta::max_slew_violation_count]
    dict set figures capacitance [sta::max_capacitance_violation_count]
    puts "eco: $label: [dict get $figures slew] max slew and [dict get $figures capacitance] max capacitance violations"
    return $figures
}

# Master geometry, to tell a flavour swap in place from a move
proc eco_master_shape {master} {
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shape [list [$mterm getName] [[$box getTechLayer] getName] \
                                   [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shape
}

proc eco_extract {spef} {
    puts "eco: extracting parasitics into $spef"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    file delete $::env(DESIGN_NAME).totCap
}

proc eco_read_spef {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
