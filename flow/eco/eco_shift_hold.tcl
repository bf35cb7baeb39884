# Borax-TSE shift mode hold between ring_clk and clk

source [file join [file dirname [info script]] eco_common.tcl]
eco_require {ECO_SHIFT_INPUT ECO_SHIFT_SPEF ECO_SHIFT_FIGURES}
set shift_sdc [file normalize [file join [file dirname [info script]] .. constraints shift.sdc]]

eco_load $::env(ECO_SHIFT_INPUT)

# Estimate the nets that the SPEF does not hold, then read it over the estimates
estimate_parasitics -placement
eco_read_spef $::env(ECO_SHIFT_SPEF)
eco_read_constraints $shift_sdc

# Time every path between the two clocks for hold
# The tie cell of cfg_req's set pin carries the register's name, so tie cells are left out.
set ring_to_core [get_cells -filter "ref_name !~ TIE*" {u_config_ring.cfg_req$_* u_config_ring.cfg_hold$_* u_config_ring.status_ack$_*}]
set core_to_ring [get_cells {u_config_ring.cfg_ack$_* u_config_ring.status_req$_* u_config_ring.status_hold[*]$_*}]
if {[llength $ring_to_core] != 3 || [llength $core_to_ring] != 18} {
    utl::error FLW 740 "Found [llength $ring_to_core] of the 3 registers that launch from ring_clk into clk and [llength $core_to_ring] of the 18 that launch from clk into ring_clk."
}
set lines {}
foreach corner $::env(CORNERS) {
    foreach {direction from to least} [list ring_to_core $ring_to_core clk 3 core_to_ring $core_to_ring ring_clk 18] {
        set paths [find_timing_paths -path_delay min -from $from -to [get_clocks $to] -scenes $corner \
                       -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {[llength $paths] < $least} {
            utl::error FLW 741 "Shift mode times [llength $paths] hold paths $direction at $corner, not $least or more."
        }
        foreach path_end $paths {
            set slack [sta::time_sta_ui [$path_end slack]]
            lappend lines [list $corner $direction [get_full_name [$path_end pin]] $slack]
            puts [format "eco_shift_hold: %s %s %s hold slack %.1f ps" $corner $direction [get_full_name [$path_end pin]] $slack]
        }
    }
}

set channel [open $::env(ECO_SHIFT_FIGURES) w]
puts $channel "set shift_hold [list $lines]"
close $channel
