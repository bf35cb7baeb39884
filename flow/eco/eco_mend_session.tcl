# Borax-TSE ECO: refused-beat mend and release 1.1's pins

source [file join [file dirname [info script]] eco_common.tcl]
set eco_dir [file dirname [file normalize [info script]]]
eco_require {ECO_MEND_INPUT ECO_MEND_OUTPUT ECO_MEND_FIGURES ECO_MEND_ABSTRACT}
file delete $::env(ECO_MEND_OUTPUT) $::env(ECO_MEND_FIGURES)

eco_load $::env(ECO_MEND_INPUT)
set block [ord::get_db_block]
source [file join $eco_dir eco_mend.tcl]
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
}

# Make the mend in gates
# The incremental global route gives the new and changed nets the guides that the ECO's estimates
# and the detailed router need.
global_route -start_incremental
set eco_mend_touched {}
set srst_nets [eco_mend_inverted_srst $block]
set enables [eco_mend_write_enables $block $srst_nets]
set bits [eco_mend_status_word $block $srst_nets]
set pin_nets [eco_mend_pins $block $::env(ECO_MEND_ABSTRACT)]
lappend eco_mend_touched {*}$pin_nets

# Legalize the new cells around the locked rest
set locked {}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        incr added
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement 10
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Free the wires of the changed nets, which the ECO's global route then takes as open
set freed 0
foreach net [lsort -unique $eco_mend_touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
    }
}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_mend_congestion.rpt
global_connect
foreach net [$block getNets] {
    if {[eco_signal_net $net] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [llength [$net getGuides]] == 0} {
        utl::error FLW 772 "Net [$net getName] has no global route after the mend."
    }
}
write_db $::env(ECO_MEND_OUTPUT)

set channel [open $::env(ECO_MEND_FIGURES) w]
puts $channel [list set mend_enables $enables]
puts $channel [list set mend_status $bits]
puts $channel [list set mend_pins [llength $pin_nets]]
puts $channel [list set mend_cells $added]
puts $channel [list set mend_freed $freed]
close $channel
puts "eco_mend: $enables write enables gated, $bits status bits, [llength $pin_nets] pins moved,\
      $added cells added, $freed wires freed"
