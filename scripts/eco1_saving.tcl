# ECO 1 power saving from the registers that hold
#
# Reads release 1.0's sign-off power inputs (the final database, SS parasitics and the workload's
# pin activity), quiets the load path's registers beyond the ingress register and the inverters
# and buffers that they drive, and reports the power before and after, with a bound on the hold
# cells' own cost. Usage: openroad -exit scripts/eco1_saving.tcl, with SAVING_SIGNOFF set to the
# sign-off folder of release 1.0 (build/signoff/borax_tse) and SAVING_PLAN to the ECO's plan.

set folder $::env(SAVING_SIGNOFF)
set plan_file $::env(SAVING_PLAN)
foreach file [list $folder/power/power.tcl $folder/layout/final.odb $folder/parasitics/SS.spef \
                  $folder/activity/activity.tcl $folder/power/ports.sdc $plan_file] {
    if {![file exists $file]} {
        puts "eco1_saving: FAIL: $file is missing"
        exit 1
    }
}

# Read the libraries that sign-off's power run read
set channel [open $folder/power/power.tcl]
regexp {set ::so::libs \[list ([^\]]*)\]} [read $channel] -> libraries
close $channel
namespace eval ::so {}
foreach library $libraries {
    read_liberty [string trim $library \"]
}
read_db $folder/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $folder/parasitics/SS.spef] 1]
read_spef $folder/parasitics/SS.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $folder/power/ports.sdc
source $folder/activity/activity.tcl

proc total_power {} {
    return [lindex [sta::design_power [sta::cmd_scene]] 3]
}
set before [total_power]
puts [format "eco1_saving: power before %.3f mW" [expr {1e3 * $before}]]

# Collect the held registers
set cells_by_name [dict create]
foreach inst [get_cells *] {
    dict set cells_by_name [string map {\\ {}} [get_full_name $inst]] $inst
}
source $plan_file
set held [dict create]
foreach entry $eco1_plan {
    dict set held [lindex $entry 0] patch
}
dict for {name inst} $cells_by_name {
    if {[string match *wdata_q* $name] && ![dict exists $held $name]} {
        dict set held $name follows
    }
}
set patched [llength [lsearch -all [dict values $held] patch]]
set following [expr {[dict size $held] - $patched}]
puts "eco1_saving: $patched registers take a hold enable, $following follow held registers"

# Collect their D and QN pins and every inverter and buffer behind QN
# Activities are read before any is set, since each read after a change propagates them again.
set quiet_pins [dict create]
set outputs {}
set queue {}
foreach name [dict keys $held] {
    if {![dict exists $cells_by_name $name]} {
        puts "eco1_saving: FAIL: no register $name"
        exit 1
    }
    set inst [dict get $cells_by_name $name]
    set output [get_pins -of_objects $inst -filter "lib_pin_name == QN"]
    lappend outputs $output
    foreach pin [list [get_pins -of_objects $inst -filter "lib_pin_name == D"] $output] {
        dict set quiet_pins [get_full_name $pin] $pin
    }
    lappend queue $output
}
while {[llength $queue]} {
    set driver [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        dict set quiet_pins [get_full_name $load] $load
        set cell [get_cells -of_objects $load]
        if {[regexp {^(INV|BUF)} [get_property $cell ref_name]]} {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            if {![dict exists $quiet_pins [get_full_name $output]]} {
                dict set quiet_pins [get_full_name $output] $output
                lappend queue $output
            }
        }
    }
}

# Read the activities, then quiet the pins
# The clock's activity counts both edges
set clock_frequency [expr {[lindex $::so::activity(clk) 0] / 2.0}]
set toggles 0.0
foreach output $outputs {
    set toggles [expr {$toggles + [lindex [get_property $output activity] 0]}]
}
set rate [expr {$toggles / $clock_frequency / [dict size $held]}]
set input_toggles 0.0
foreach entry $eco1_plan {
    set register [dict get $cells_by_name [lindex $entry 0]]
    set data [get_nets -of_objects [get_pins -of_objects $register -filter "lib_pin_name == D"]]
    set driver [get_pins -of_objects $data -filter "direction == output"]
    if {![dict exists $quiet_pins [get_full_name $driver]]} {
        set input_toggles [expr {$input_toggles + [lindex [get_property $driver activity] 0]}]
    }
}
set duties [dict create]
dict for {name pin} $quiet_pins {
    dict set duties $name [lindex [get_property $pin activity] 1]
}
dict for {name pin} $quiet_pins {
    sta::set_power_pin_activity $pin 0 [dict get $duties $name]
}
set quiet [dict size $quiet_pins]
set after [total_power]
set gross [expr {1e3 * ($before - $after)}]
puts [format "eco1_saving: %d pins quiet, power %.3f mW, gross saving %.3f mW" $quiet [expr {1e3 * $after}] $gross]
puts [format "eco1_saving: held registers toggle on %.4f of the cycles each before the ECO" $rate]

# Bound the hold cells' own cost
# Each hold cell's data input follows the register's old D net, so every toggle of that net is
# charged the largest input energy of AO22x1_ASAP7_75t_R in the kit's SS Liberty (0.042 fJ a pin
# table, 0.084 fJ for both rails) and its input capacitance at 0.63 V (0.381 fF), and every cell
# its largest leakage (1,736 pW). Its other inputs move only on load beats.
set energy_fj [expr {0.084 + 0.381 * 0.63 * 0.63 / 2.0}]
set leakage_pw 1736.0
puts [format "eco1_saving: hold cells' old D nets toggle %.3g times a second in all" $input_toggles]
set cost [expr {1e3 * ($input_toggles * $energy_fj * 1e-15 + [llength $eco1_plan] * $leakage_pw * 1e-12)}]
set saving [expr {$gross - $cost}]
puts [format "eco1_saving: hold cells cost at most %.3f mW" $cost]
puts [format "eco1_saving: derived saving %.3f mW, power after the ECO at most %.3f mW" $saving [expr {1e3 * $before - $saving}]]
