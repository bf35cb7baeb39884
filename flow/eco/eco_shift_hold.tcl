# Borax-TSE shift mode hold from ring_clk to clk

source [file join [file dirname [info script]] eco_common.tcl]
eco_require {ECO_SHIFT_INPUT ECO_SHIFT_SPEF ECO_SHIFT_FIGURES}
set shift_sdc [file normalize [file join [file dirname [info script]] .. constraints shift.sdc]]

eco_load $::env(ECO_SHIFT_INPUT)

# Estimate the nets that the SPEF does not hold, then read it over the estimates
estimate_parasitics -placement
eco_read_spef $::env(ECO_SHIFT_SPEF)
eco_read_constraints $shift_sdc

# Time every register that launches from ring_clk into clk
set launch [get_cells {u_config_ring.cfg_req$_* u_config_ring.cfg_hold$_* u_config_ring.status_ack$_*}]
if {[llength $launch] != 3} {
    utl::error FLW 740 "Found [llength $launch] of the three registers that launch from ring_clk into clk."
}
set lines {}
foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -path_delay min -from $launch -to [get_clocks clk] -scenes $corner \
                   -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] < 3} {
        utl::error FLW 741 "Shift mode times [llength $paths] hold paths from ring_clk to clk at $corner, not three or more."
    }
    foreach path_end $paths {
        lappend lines [list $corner [get_full_name [$path_end pin]] [$path_end slack]]
        puts [format "eco_shift_hold: %s %s hold slack %.1f ps" $corner [get_full_name [$path_end pin]] [$path_end slack]]
    }
}

set channel [open $::env(ECO_SHIFT_FIGURES) w]
puts $channel "set shift_hold [list $lines]"
close $channel
