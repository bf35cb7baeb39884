# Placed timing report

# Collect registers by instance name
set code_slots {}
set engine_registers {}
set lane_registers {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp {^u_code_buffer\.} $name]} {
        lappend code_slots $cell
    } elseif {[regexp {^gen_engine\[\d+\]\.u_engine\.} $name]} {
        lappend engine_registers $cell
    } elseif {[regexp {^u_lane\d\.} $name]} {
        lappend lane_registers $cell
    }
}
puts "report_place: [llength $code_slots] code buffer, [llength $engine_registers] engine and [llength $lane_registers] lane registers"

# Summarize setup and hold over both corners
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Worst path of all
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1

# Worst select path, from the code slots into an engine
puts "report_place: select path"
report_checks -path_delay max -scenes slow -from $code_slots -to $engine_registers -fields {fanout capacitance slew} -digits 1

# Worst lane paths
puts "report_place: lane paths"
report_checks -path_delay max -scenes slow -to $lane_registers -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -scenes slow -to $lane_registers -fields {fanout capacitance slew} -digits 1

# Share of each threshold flavour
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] && ![string match TAPCELL* $master]} {
        dict incr counts $flavour
    }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts [format "report_place: %d standard cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
