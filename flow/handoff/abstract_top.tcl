# Routing test top for the abstract

set platform $::env(PLATFORM_DIR)
set abstract $::env(ABSTRACT_LEF)
set work $::env(ABSTRACT_WORK)
set threads $::env(ABSTRACT_THREADS)
set start [clock seconds]
file mkdir $work

proc fail {message} {
    puts "abstract_top: FAIL $message"
    exit 1
}

# Read the routed shapes of a net, each via as one group of boxes
# Patches are left out, since the router adds them only to shapes that are already joined.
proc wire_groups {net} {
    set groups {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set previous {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH} {
            set layer [$decoder getLayer]
            set previous {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            set half [expr {[$layer getWidth] / 2}]
            if {$previous eq ""} {
                set previous [list $x $y]
            }
            lassign $previous x0 y0
            lappend groups [list [list [$layer getName] [expr {min($x, $x0) - $half}] [expr {min($y, $y0) - $half}] \
                [expr {max($x, $x0) + $half}] [expr {max($y, $y0) + $half}]]]
            set previous [list $x $y]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lassign $previous x y
            set group {}
            foreach box [[$decoder getTechVia] getBoxes] {
                lappend group [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
            lappend groups $group
        } elseif {$op != $odb::dbWireDecoder_RECT} {
            fail "cannot read the wire of [$net getName], opcode $op"
        }
    }
    return $groups
}

# Tell whether the routed shapes of a net join all its pins
proc joined {net groups} {
    set pins {}
    foreach iterm [$net getITerms] {
        set group {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend group [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lappend pins [llength $groups]
        lappend groups $group
    }

    # Grow one component from the first pin
    set reached [list [lindex $pins 0]]
    set queue $reached
    while {[llength $queue]} {
        set index [lindex $queue 0]
        set queue [lrange $queue 1 end]
        for {set other 0} {$other < [llength $groups]} {incr other} {
            if {$other in $reached} {
                continue
            }
            foreach a [lindex $groups $index] {
                foreach b [lindex $groups $other] {
                    if {[lindex $a 0] eq [lindex $b 0] && [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3] \
                        && [lindex $a 2] <= [lindex $b 4] && [lindex $b 2] <= [lindex $a 4]} {
                        lappend reached $other
                        lappend queue $other
                        break
                    }
                }
                if {$other in $reached} {
                    break
                }
            }
        }
    }
    foreach pin $pins {
        if {$pin ni $reached} {
            return 0
        }
    }
    return 1
}

# Read the M1 to M7 stack, the cells and the block
read_lef $platform/lef/asap7_tech_m7.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
}
read_lef $abstract
set master [[ord::get_db] findMaster borax_tse]
if {$master eq "NULL"} {
    fail "$abstract holds no borax_tse"
}

# Write the top netlist, one net and one cell for each signal pin
# Inputs are driven by a tie cell and outputs load a buffer, both outside the block.
set buses [dict create]
set cells {}
foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [string map {[ _ ] ""} $pin]
    switch [$mterm getIoType] {
        INPUT {lappend cells [list TIELOx1_ASAP7_75t_R u_drive_$net L $net $pin]}
        OUTPUT {lappend cells [list BUFx2_ASAP7_75t_R u_load_$net A $net $pin]}
        default {fail "pin $pin is [$mterm getIoType]"}
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $pin -> base index]} {
        dict set buses $base $index $net
    } else {
        dict set buses $pin "" $net
    }
}
set connections {}
dict for {base bits} $buses {
    if {[dict exists $bits ""]} {
        lappend connections ".$base\([dict get $bits ""]\)"
    } else {
        set nets {}
        foreach index [lsort -integer -decreasing [dict keys $bits]] {
            lappend nets [dict get $bits $index]
        }
        lappend connections ".$base\({[join $nets {, }]}\)"
    }
}
set netlist [open $work/abstract_top.v w]
puts $netlist "// Routing test top for the borax_tse abstract"
puts $netlist "// Generated by flow/handoff/abstract_top.tcl from $abstract. Do not edit."
puts $netlist "module abstract_top ();"
foreach cell $cells {
    puts $netlist "  wire [lindex $cell 3];"
}
puts $netlist "  borax_tse u_block ([join $connections {, }]);"
foreach cell $cells {
    lassign $cell type name port net
    puts $netlist "  $type $name (.$port\($net\));"
}
puts $netlist "endmodule"
close $netlist
puts "abstract_top: wrote $work/abstract_top.v with [llength $cells] nets"

# Link the top and check that every pin has its own net
read_verilog $work/abstract_top.v
link_design abstract_top
set block [ord::get_db_block]
set instance [$block findInst u_block]
foreach cell $cells {
    lassign $cell type name port net pin
    set iterm [$instance findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
        fail "block pin $pin is not on net $net"
    }
}

# Place the block inside a larger die
# The block origin is a multiple of the M4, M5 and M7 track pitches and of the row height,
# so that its pins lie on the top's tracks.
set margin 17.28
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set die_width [expr {ceil(($width + 2 * $margin) / 0.054) * 0.054}]
set die_height [expr {ceil(($height + 2 * $margin) / 0.27) * 0.27}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "1.08 1.08 [expr {$die_width - 1.08}] \
    [expr {$die_height - 1.08}]" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name u_block -location "$margin $margin" -orientation R0 -exact
$instance setPlacementStatus FIRM
cut_rows -halo_width_x 1.0 -halo_width_y 1.0
puts [format "abstract_top: die %.3f x %.3f um, block at (%.2f, %.2f)" $die_width $die_height $margin $margin]

# Place each cell a few microns outside its pin, then legalize
set offset 3.0
foreach cell $cells {
    lassign $cell type name port net pin
    set box [[$instance findITerm $pin] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x <= $margin + 0.1} {
        set x [expr {$margin - $offset - 0.5}]
    } elseif {$y <= $margin + 0.1} {
        set y [expr {$margin - $offset}]
    } elseif {$y >= $margin + $height - 0.1} {
        set y [expr {$margin + $height + $offset}]
    } else {
        set x [expr {$margin + $width + $offset}]
    }
    set inst [$block findInst $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose
puts "abstract_top: placed [llength $cells] cells outside the block"

# Route on M2 to M7
set_thread_count $threads
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -guide_file $work/route.guide -congestion_report_file $work/congestion.rpt
detailed_route -output_drc $work/drc.rpt -verbose 1
write_db $work/abstract_top.odb

# Collect the block's obstructions in top coordinates
lassign [$instance getLocation] origin_x origin_y
set obstructions [dict create]
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [expr {$origin_x + [$box xMin]}] \
        [expr {$origin_y + [$box yMin]}] [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
}

# Count violations, routes into the obstructions and unrouted nets
# The detailed router accepts a route that overlaps an obstruction inside a pin of the same block,
# which LEF forbids, so every routed shape is held clear of the obstructions here.
set violations [detailed_route_num_drvs]
set unrouted {}
set blocked {}
foreach cell $cells {
    set net [$block findNet [lindex $cell 3]]
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }
    set groups [wire_groups $net]
    if {![joined $net $groups]} {
        lappend unrouted [$net getName]
    }
    foreach group $groups {
        foreach shape $group {
            lassign $shape layer x0 y0 x1 y1
            if {![dict exists $obstructions $layer]} {
                continue
            }
            foreach box [dict get $obstructions $layer] {
                lassign $box bx0 by0 bx1 by1
                if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
                    lappend blocked "[$net getName] on $layer"
                    break
                }
            }
        }
    }
}
set seconds [expr {[clock seconds] - $start}]
puts "abstract_top: [llength $cells] nets, $violations violations, [llength $blocked] routed shapes in an obstruction,\
    [llength $unrouted] unrouted, $seconds s"
if {$violations != 0} {
    fail "$violations routing violations, listed in $work/drc.rpt"
}
if {[llength $blocked] != 0} {
    set nets [llength [lsort -unique [lmap shape $blocked {lindex $shape 0}]]]
    fail "[llength $blocked] routed shapes of $nets nets overlap an obstruction of the block, such as [lindex $blocked 0]"
}
if {[llength $unrouted] != 0} {
    fail "[llength $unrouted] nets unrouted or open, such as [lindex $unrouted 0]"
}
puts "abstract_top: PASS every signal pin of $abstract is reached"
