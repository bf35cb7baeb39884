# Borax-TSE ECO: port balance buffers taken out of late leaves on the extracted block
#
# A session of its own ahead of the timing ECO (port_trim.tcl says why). It extracts the routed
# block, takes out the balance buffers whose leaves lie beyond the target behind the mean clock
# arrival, frees and globally routes the joined nets, and writes ECO_PORTS_OUTPUT for a route
# session. With nothing to take out it writes no database, and the ECO starts from its input.

source [file join [file dirname [info script]] eco_common.tcl]
set eco_dir [file dirname [file normalize [info script]]]
eco_require {ECO_PORTS_INPUT ECO_PORTS_OUTPUT ECO_PORTS_REPORT BORAX_SDC RCX_RULES OPENROAD_EXE}
set target [eco_setting ECO_PORT_TARGET 40]
set threads [eco_setting NUM_CORES 1]
set renamed_db $::env(OBJECTS_DIR)/5_4_ports_input.odb
set spef $::env(OBJECTS_DIR)/5_4_ports_before.spef
file delete $::env(ECO_PORTS_OUTPUT) $::env(ECO_PORTS_REPORT)

eco_load $::env(ECO_PORTS_INPUT)
set block [ord::get_db_block]
eco_rename_nets
write_db $renamed_db

# Extract in a session of its own, as the ECO does
set ::env(ECO_EXTRACT_INPUT) $renamed_db
set ::env(ECO_EXTRACT_SPEF) $spef
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $threads $eco_dir/eco_extract.tcl >@ stdout 2>@ stderr

eco_read_spef $spef
eco_read_constraints
source [file join $eco_dir .. hooks port_registers.tcl]
source [file join $eco_dir port_trim.tcl]
set registers [port_registers::find]
puts "eco_ports: [dict size $registers] port registers, target $target ps"

global_route -start_incremental
set removed [port_trim::unbalance $registers $target]

set channel [open $::env(ECO_PORTS_REPORT) w]
puts $channel "Borax-TSE ECO: port balance buffers taken out"
puts $channel ""
puts $channel "input $::env(ECO_PORTS_INPUT)"
puts $channel "target: port registers within $target ps of the mean clock arrival at slow and fast"
puts $channel "buffers taken out: [llength $removed]"
foreach entry $removed {
  puts $channel "  [lindex $entry 2]"
}
close $channel

if {![llength $removed]} {
  puts "eco_ports: no balance buffer to take out"
  exit 0
}

# Free the joined nets and route them globally; the route session routes them in detail
foreach entry $removed {
  set net [$block findNet [lindex $entry 1]]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/5_4_ports_congestion.rpt
global_connect
write_db $::env(ECO_PORTS_OUTPUT)
puts "eco_ports: [llength $removed] balance buffers taken out, wrote $::env(ECO_PORTS_OUTPUT)"
