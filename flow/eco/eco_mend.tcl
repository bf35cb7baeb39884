# Refused-beat mend and release 1.1's ingress pins

# Nets of the inverted srst and of the buffers behind it, with each driver's location
# The flow maps srst's second synchronizer stage to a scan flop with only QN, so the net that
# reaches the table wrappers and the status word carries the inverse of srst.
proc eco_mend_inverted_srst {block} {
    set flop [$block findInst {u_core_srst.q$_DFF_P_}]
    if {$flop eq "NULL" || [$flop findITerm QN] eq "NULL" || [[$flop findITerm QN] getNet] eq "NULL"} {
        utl::error FLW 760 "The srst synchronizer flop u_core_srst.q has no QN net."
    }
    set nets [dict create]
    set queue [list [list [[$flop findITerm QN] getNet] $flop]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net driver
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] [list $net [$driver getLocation]]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[$pin isInputSignal] && [string match BUFx* [[$inst getMaster] getName]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $inst]
                }
            }
        }
    }
    return $nets
}

# The inverted srst net whose driver lies nearest a point
proc eco_mend_nearest {nets x y} {
    set best {}
    set best_distance -1
    dict for {name entry} $nets {
        lassign $entry net location
        lassign $location driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Add a cell at a place, and connect its pins to nets
proc eco_mend_cell {block master_name name location connections} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 761 "The kit has no cell $master_name."
    }
    if {[$block findInst $name] ne "NULL"} {
        utl::error FLW 762 "Instance $name already exists."
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    dict for {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

# Gate every table macro's write enable with the inverted srst
# rtl/sram_*.sv: the macro takes we_q & ~srst, so no row is written on an edge where srst is high.
proc eco_mend_write_enables {block srst_nets} {
    global eco_mend_touched
    set gated 0
    foreach inst [$block getInsts] {
        if {![string match fakeram* [[$inst getMaster] getName]]} {
            continue
        }
        set enable [$inst findITerm we_in]
        set net [$enable getNet]
        if {$net eq "NULL"} {
            utl::error FLW 763 "Macro [$inst getName] has no write enable net."
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            utl::error FLW 764 "The write enable net [$net getName] of [$inst getName] has no driver."
        }
        set location [[$driver getInst] getLocation]
        set name eco_mend_we_$gated
        set gated_net [odb::dbNet_create $block ${name}_net]
        set srst_net [eco_mend_nearest $srst_nets {*}$location]
        $enable disconnect
        $enable connect $gated_net
        eco_mend_cell $block AND2x2_ASAP7_75t_R $name $location [dict create A $net B $srst_net Y $gated_net]
        lappend eco_mend_touched $net $srst_net $gated_net
        incr gated
    }
    if {$gated != 20} {
        utl::error FLW 765 "The block has $gated table macros, not 20."
    }
    return $gated
}

# Load the drop-count word with zeros while srst is high
# rtl/config_ring.sv: status_hold takes the cleared counts on a load edge where srst is high. The
# word's flops take D = load ? counts : word, so D is ANDed with ~(load & srst), which is
# NAND2(~status_req, ~status_ack_sync) OR the inverted srst.
proc eco_mend_status_word {block srst_nets} {
    global eco_mend_touched
    set request [$block findInst {u_config_ring.status_req$_DFF_P_}]
    set acknowledge [$block findInst {u_config_ring.u_status_ack_sync.q$_DFF_P_}]
    if {$request eq "NULL" || $acknowledge eq "NULL"} {
        utl::error FLW 766 "The status handshake flops are not in the block."
    }
    set request_net [[$request findITerm QN] getNet]
    set acknowledge_net [[$acknowledge findITerm QN] getNet]
    set flops {}
    for {set bit 0} {$bit < 16} {incr bit} {
        set flop [$block findInst "u_config_ring.status_hold\\\[$bit\\\]\$_DFFE_PP_"]
        if {$flop eq "NULL" || [$flop findITerm D] eq "NULL" || [[$flop findITerm D] getNet] eq "NULL"} {
            utl::error FLW 767 "Status word flop $bit is not in the block or has no D net."
        }
        lappend flops $flop
    }
    set location [$request getLocation]

    # Build the clear term beside the request flop
    set load_net [odb::dbNet_create $block eco_mend_status_load_net]
    eco_mend_cell $block NAND2x1_ASAP7_75t_R eco_mend_status_load $location \
        [dict create A $request_net B $acknowledge_net Y $load_net]
    set keep_net [odb::dbNet_create $block eco_mend_status_keep_net]
    set srst_net [eco_mend_nearest $srst_nets {*}$location]
    eco_mend_cell $block OR2x2_ASAP7_75t_R eco_mend_status_keep $location \
        [dict create A $load_net B $srst_net Y $keep_net]
    lappend eco_mend_touched $request_net $acknowledge_net $load_net $srst_net $keep_net

    # Put an AND gate ahead of each flop's D
    set bit 0
    foreach flop $flops {
        set data [$flop findITerm D]
        set old_net [$data getNet]
        set name eco_mend_status_$bit
        set new_net [odb::dbNet_create $block ${name}_net]
        $data disconnect
        $data connect $new_net
        eco_mend_cell $block AND2x2_ASAP7_75t_R $name [$flop getLocation] \
            [dict create A $old_net B $keep_net Y $new_net]
        lappend eco_mend_touched $old_net $new_net
        incr bit
    }
    return [llength $flops]
}

# Move the signal pins that lie elsewhere than in release 1.1's abstract, and return their nets
proc eco_mend_pins {block abstract} {
    set channel [open $abstract]
    set pins [dict create]
    set pin ""
    set supply 0
    foreach line [split [read $channel] \n] {
        set words [regexp -all -inline {\S+} [string map {; " "} $line]]
        switch -- [lindex $words 0] {
            PIN { set pin [lindex $words 1]; set supply 0; dict set pins $pin {} }
            USE { if {$pin ne "" && [lindex $words 1] in {POWER GROUND}} { set supply 1 } }
            OBS { set pin "" }
            LAYER { set layer [lindex $words 1] }
            END {
                if {$pin ne "" && [lindex $words 1] eq $pin} {
                    if {$supply} {
                        dict unset pins $pin
                    }
                    set pin ""
                }
            }
            RECT {
                if {$pin ne ""} {
                    if {[llength $words] != 5} {
                        utl::error FLW 768 "Cannot read '$line' of $abstract."
                    }
                    dict lappend pins $pin [list $layer {*}[lmap value [lrange $words 1 4] {ord::microns_to_dbu $value}]]
                }
            }
        }
    }
    close $channel
    set ports 0
    set moved {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr ports
        set name [$bterm getName]
        if {![dict exists $pins $name]} {
            utl::error FLW 769 "Port $name has no pin in $abstract."
        }
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[lsort $shapes] eq [lsort [dict get $pins $name]]} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        foreach shape [dict get $pins $name] {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [[ord::get_db_tech] findLayer [lindex $shape 0]] {*}[lrange $shape 1 4]
            $bpin setPlacementStatus PLACED
        }
        if {[$bterm getNet] ne "NULL"} {
            lappend moved [$bterm getNet]
        }
    }
    if {$ports != [dict size $pins]} {
        utl::error FLW 770 "The block has $ports signal ports and $abstract [dict size $pins] pins."
    }
    return $moved
}
