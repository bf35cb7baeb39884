# Borax-TSE ECO: slew and capacitance misses left after routing
#
# The routed block is timed on its own extracted wires, and the driver of each net whose load pins
# miss their slew or capacitance limit is swapped to a faster flavour of the same shape (RVT to
# LVT, LVT to SLVT). A flavour swap keeps every shape, so no wire changes and the extraction
# stays valid. A swap stays only if no endpoint misses hold afterwards at any corner, and the
# SLVT share stays under the ECO's limit. The database is written back in place, and the figures
# of the routed block are timed again.

source [file join [file dirname [info script]] eco_common.tcl]
eco_require {ECO_SLEW_INPUT ECO_SLEW_SPEF ECO_SLEW_FIGURES CORNERS}

eco_load $::env(ECO_SLEW_INPUT)
set block [ord::get_db_block]
eco_read_spef $::env(ECO_SLEW_SPEF)
eco_read_constraints
set slvt_limit [eco_setting ECO_SLVT_LIMIT 22]

# Load pins that miss their slew or capacitance limit, at any corner
proc slew_missing_pins {} {
    set pins {}
    foreach corner $::env(CORNERS) {
        sta::redirect_string_begin
        report_check_types -scenes $corner -max_slew -max_capacitance -violators
        foreach line [split [sta::redirect_string_end] "\n"] {
            if {[regexp {^\s*(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+(-[\d.]+)\s+\(VIOLATED\)} $line -> pin]} {
                lappend pins $pin
            }
        }
    }
    return [lsort -unique $pins]
}

proc hold_failing {} {
    set count 0
    foreach corner $::env(CORNERS) {
        incr count [eco_failing_endpoints min $corner]
    }
    return $count
}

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

set hold_before [hold_failing]
set misses_before [llength [slew_missing_pins]]
set swaps {}
set refused {}
for {set round 1} {$round <= 2} {incr round} {
    set pins [slew_missing_pins]
    puts "eco_slew: round $round, [llength $pins] load pins miss their slew or capacitance limit"
    if {![llength $pins]} {
        break
    }
    set drivers [dict create]
    foreach name $pins {
        set pin [sta::sta_to_db_pin [get_pins $name]]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            utl::error FLW 750 "The slew miss at $name is on no instance pin with a net."
        }
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] $name
            }
        }
    }
    set changed 0
    dict for {inst_name load} $drivers {
        set inst [$block findInst $inst_name]
        set master [$inst getMaster]
        if {![regexp {^(.*)_(L|R)$} [$master getName] -> stem flavour]} {
            lappend refused "$inst_name ([$master getName]): no faster flavour"
            continue
        }
        set faster [[ord::get_db] findMaster ${stem}_[dict get {R L L SL} $flavour]]
        if {$faster eq "NULL" || [eco_master_shape $faster] ne [eco_master_shape $master]} {
            lappend refused "$inst_name ([$master getName]): no faster flavour of the same shape"
            continue
        }
        if {$flavour eq "L" && 100.0 * ($slvt_cells + 1) / $flavour_cells > $slvt_limit} {
            lappend refused "$inst_name ([$master getName]): SLVT share at its limit"
            continue
        }
        $inst swapMaster $faster
        if {[hold_failing] > $hold_before} {
            $inst swapMaster $master
            lappend refused "$inst_name ([$master getName]): the swap breaks hold"
            continue
        }
        if {$flavour eq "L"} {
            incr slvt_cells
        }
        lappend swaps [list $inst_name [$master getName] [$faster getName] $load]
        puts "eco_slew: $inst_name [$master getName] to [$faster getName] for $load"
        incr changed
    }
    if {$changed == 0} {
        break
    }
}
foreach line $refused {
    puts "eco_slew: refused $line"
}

set after [eco_timing_figures routed]
write_db $::env(ECO_SLEW_INPUT)
puts "eco_slew: [llength $swaps] drivers swapped, $misses_before load pins missed before and\
      [expr {[dict get $after slew] + [dict get $after capacitance]}] slew or capacitance misses after"

set channel [open $::env(ECO_SLEW_FIGURES) w]
puts $channel [list set after $after]
puts $channel [list set slew_swaps $swaps]
puts $channel [list set slew_refused $refused]
close $channel
