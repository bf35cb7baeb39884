# Port timing at sign-off

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set results $::env(VIEWS_RESULTS)
set out $::env(VIEWS_OUT)
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]

# Read one corner and the routed block
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $results/6_final.odb
read_spef $results/6_final.spef

# Read the mode's constraints as sign-off reads them
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(VIEWS_SDC)

# Write the mean clock arrivals and the slack at each port
file mkdir $out/timing
set report [open $out/timing/signoff_${mode}_$corner.txt w]
puts $report "# port timing at sign-off, mode $mode, corner $corner, [file normalize $results/6_final.odb]"
foreach clock {clk ring_clk} {
    puts $report [format "arrival %s %.3f" $clock [mean_clock_arrival $clock]]
}

# Write the derated clock arrival at each budget's reference register
# Sign-off counts a budget from the register that at_mean_arrival chose while the constraints were
# read, and the derates make that pin's arrival early for hold and late for setup, so the hand-off
# SDC states both. The choice depends on the derates in force, so it is read back, not made again.
foreach clock {clk ring_clk} {
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} {
        error "port_timing: [llength $chosen] reference registers recorded for $clock, one expected"
    }
    set pin $::clock_arrival::chosen([lindex $chosen 0])
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $report [format "reference %s %.3f %.3f %s" $clock $early $late [get_full_name $pin]]
}

foreach port [get_ports *] {
    if {[get_full_name $port] in {clk ring_clk}} {
        continue
    }
    puts $report [format "port %s %s %s %s" [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]]
}
close $report
puts "port_timing: wrote $out/timing/signoff_${mode}_$corner.txt"
