# ECO 1 power saving from the registers that hold
#
# Reads release 1.0's sign-off power inputs (the final database, SS parasitics and the workload's
# pin activity), quiets the load path's registers beyond the ingress register and the inverters
# and buffers that they drive, each pin at the level that the register's held value gives it, and
# bounds the power after the ECO by the larger power of the two held values, with a bound on the
# hold cells' own cost. Usage: openroad -threads 1 -exit scripts/eco1_saving.tcl, with
# SAVING_SIGNOFF set to a sign-off folder of release 1.0 (build/signoff/borax_tse) and SAVING_PLAN
# to the ECO's plan (build/flow/results/asap7/borax_tse/eco1/eco1_plan.tcl).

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
# Each pin keeps its held register's name and its parity against QN: a held register's D equals
# its Q, so D has parity 1, and each inverter behind QN flips the parity of its output. A D pin
# that lies behind another held register stays with its own register, since after the ECO the
# hold cell drives it.
set pin_group [dict create]
set pin_parity [dict create]
set pin_object [dict create]
set outputs {}
set queue {}
proc add_pin {pin group parity} {
    set name [get_full_name $pin]
    if {[dict exists $::pin_group $name]} {
        return
    }
    dict set ::pin_group $name $group
    dict set ::pin_parity $name $parity
    dict set ::pin_object $name $pin
}
foreach name [dict keys $held] {
    if {![dict exists $cells_by_name $name]} {
        puts "eco1_saving: FAIL: no register $name"
        exit 1
    }
    set inst [dict get $cells_by_name $name]
    set output [get_pins -of_objects $inst -filter "lib_pin_name == QN"]
    set data [get_pins -of_objects $inst -filter "lib_pin_name == D"]
    if {[llength $output] != 1 || [llength $data] != 1} {
        puts "eco1_saving: FAIL: register $name has no single D and QN pin"
        exit 1
    }
    lappend outputs $output
    add_pin $data $name 1
    add_pin $output $name 0
    lappend queue [list $output $name 0]
}
while {[llength $queue]} {
    lassign [lindex $queue 0] driver group parity
    set queue [lrange $queue 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        add_pin $load $group $parity
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {[regexp {^(INV|BUF)} $master]} {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            if {![dict exists $pin_group [get_full_name $output]]} {
                set output_parity [expr {[string match INV* $master] ? 1 - $parity : $parity}]
                add_pin $output $group $output_parity
                lappend queue [list $output $group $output_parity]
            }
        }
    }
}

# Read the activities before any is set, since each read after a change propagates them again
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
    if {![dict exists $pin_group [get_full_name $driver]]} {
        set input_toggles [expr {$input_toggles + [lindex [get_property $driver activity] 0]}]
    }
}

# Group the instances that own a quiet pin by the held registers that set their pins
set instance_groups [dict create]
set instance_object [dict create]
dict for {name pin} $pin_object {
    set inst [get_cells -of_objects $pin]
    set inst_name [get_full_name $inst]
    dict set instance_object $inst_name $inst
    set groups [expr {[dict exists $instance_groups $inst_name] ? [dict get $instance_groups $inst_name] : {}}]
    set group [dict get $pin_group $name]
    if {[lsearch -exact $groups $group] < 0} {
        lappend groups $group
    }
    dict set instance_groups $inst_name $groups
}
proc instance_total {inst} {
    return [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
}
proc instance_totals {} {
    set totals [dict create]
    dict for {name inst} $::instance_object {
        dict set totals $name [instance_total $inst]
    }
    return $totals
}
set affected_before 0.0
dict for {name value} [instance_totals] {
    set affected_before [expr {$affected_before + $value}]
}

# Quiet every pin at its held value
# A held register keeps one value through the documents, and which value depends on the model
# that was loaded last. The bound takes for each register's own instances the larger power of its
# two values, and for an instance with pins of several held registers the largest power over
# every combination of their values. The first two scenarios hold every register at 0 and at 1;
# the next ones are packed until every combination of every such instance has been seen. An
# instance with pins of more than 8 registers (a macro's write data) must give the same power in
# every scenario, which holds where its Liberty has no state on those pins, and fails otherwise.
proc hold_pins {names value_of} {
    foreach name $names {
        set value [dict get $value_of [dict get $::pin_group $name]]
        set level [expr {(1 - $value) ^ [dict get $::pin_parity $name]}]
        sta::set_power_pin_activity [dict get $::pin_object $name] 0 $level
    }
}
set groups [dict keys $held]
set widest 8
set shared {}
set wide {}
set most_groups 0
set needed [dict create]
dict for {inst_name inst_groups} $instance_groups {
    set count [llength $inst_groups]
    set most_groups [expr {max($most_groups, $count)}]
    if {$count > $widest} {
        lappend wide $inst_name
    } elseif {$count > 1} {
        lappend shared $inst_name
        for {set combination 0} {$combination < (1 << $count)} {incr combination} {
            dict set needed [list $inst_name $combination] 1
        }
    }
}
proc combination_of {inst_groups value_of} {
    set combination 0
    set index 0
    foreach group $inst_groups {
        set combination [expr {$combination | ([dict get $value_of $group] << $index)}]
        incr index
    }
    return $combination
}
proc next_scenario {} {
    set assigned [dict create]
    dict for {key -} $::needed {
        lassign $key inst_name combination
        set inst_groups [dict get $::instance_groups $inst_name]
        set fits 1
        set index 0
        foreach group $inst_groups {
            set value [expr {($combination >> $index) & 1}]
            if {[dict exists $assigned $group] && [dict get $assigned $group] != $value} {
                set fits 0
                break
            }
            incr index
        }
        if {$fits} {
            set index 0
            foreach group $inst_groups {
                dict set assigned $group [expr {($combination >> $index) & 1}]
                incr index
            }
        }
    }
    set value_of [dict create]
    foreach group $::groups {
        dict set value_of $group [expr {[dict exists $assigned $group] ? [dict get $assigned $group] : 0}]
    }
    return $value_of
}
set wide_power [dict create]
set group_power [dict create]
set shared_power [dict create]
set scenario_power {}
set index 0
while {$index < 2 || [dict size $needed]} {
    if {$index < 2} {
        set value_of [dict create]
        foreach group $groups {
            dict set value_of $group $index
        }
    } else {
        set value_of [next_scenario]
    }
    if {$index >= 200} {
        puts "eco1_saving: FAIL: [dict size $needed] combinations left after 200 scenarios"
        exit 1
    }
    set started [clock seconds]
    hold_pins [dict keys $pin_object] $value_of
    lappend scenario_power [total_power]
    set totals [instance_totals]
    dict for {inst_name inst_groups} $instance_groups {
        set power [dict get $totals $inst_name]
        set count [llength $inst_groups]
        if {$count > $widest} {
            dict lappend wide_power $inst_name $power
        } elseif {$count > 1} {
            set key [list $inst_name [combination_of $inst_groups $value_of]]
            dict set shared_power $key $power
            dict unset needed $key
        } elseif {$index < 2} {
            set key [list [lindex $inst_groups 0] $index]
            dict set group_power $key [expr {([dict exists $group_power $key] ? [dict get $group_power $key] : 0.0) + $power}]
        }
    }
    incr index
    puts [format "eco1_saving: scenario %d, power %.3f mW, %d combinations left (%d s)" $index \
              [expr {1e3 * [lindex $scenario_power end]}] [dict size $needed] [expr {[clock seconds] - $started}]]
}
set bound 0.0
foreach group $groups {
    if {[dict exists $group_power [list $group 0]]} {
        set bound [expr {$bound + max([dict get $group_power [list $group 0]], [dict get $group_power [list $group 1]])}]
    }
}
foreach inst_name $shared {
    set largest 0.0
    for {set combination 0} {$combination < (1 << [llength [dict get $instance_groups $inst_name]])} {incr combination} {
        set largest [expr {max($largest, [dict get $shared_power [list $inst_name $combination]])}]
    }
    set bound [expr {$bound + $largest}]
}
foreach inst_name $wide {
    set powers [dict get $wide_power $inst_name]
    set largest [tcl::mathfunc::max {*}$powers]
    if {$largest - [tcl::mathfunc::min {*}$powers] > 1e-15} {
        puts "eco1_saving: FAIL: the power of $inst_name, with pins of\
              [llength [dict get $instance_groups $inst_name]] held registers, depends on their values"
        exit 1
    }
    set bound [expr {$bound + $largest}]
}
set quiet [dict size $pin_object]
set after [expr {$before - $affected_before + $bound}]
set gross [expr {1e3 * ($before - $after)}]
puts [format "eco1_saving: %d pins quiet on %d instances, %d with pins of 2 to %d held registers, %d with more (at most %d)" \
          $quiet [dict size $instance_object] [llength $shared] $widest [llength $wide] $most_groups]
set wide_masters [dict create]
foreach inst_name $wide {
    dict incr wide_masters [get_property [dict get $instance_object $inst_name] ref_name]
}
puts "eco1_saving: instances with pins of more than $widest held registers by master: $wide_masters"
foreach value {0 1} {
    puts [format "eco1_saving: every held register at %d: power %.3f mW" $value [expr {1e3 * [lindex $scenario_power $value]}]]
}
puts [format "eco1_saving: larger of the held values for each register: power at most %.3f mW, gross saving %.3f mW" \
          [expr {1e3 * $after}] $gross]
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
