# Complement registers

set complement_dir [file dirname [file normalize [info script]]]
set complement_top $::env(DESIGN_NAME)
set complement_names $::env(REPORTS_DIR)/synth_complement_registers.txt
set complement_log $::env(LOG_DIR)/1_2_complement_proof.log

# Choose the registers whose complement saves an inverter
set complement_json $::env(OBJECTS_DIR)/complement_netlist.json
write_json $complement_json
exec $::env(PYTHON_EXE) $complement_dir/complement_select.py --top $complement_top \
  $complement_json $complement_names >@ stdout

# Select them by name
set input [open $complement_names]
set names [split [string trim [read $input]] \n]
close $input
set complement_selection $::env(OBJECTS_DIR)/complement_registers.sel
set output [open $complement_selection w]
foreach name $names {
  puts $output "$complement_top/$name"
}
close $output
select -set complemented -read $complement_selection
select -assert-count [llength $names] @complemented
select -assert-none @complemented {t:$_DFF_P_} {t:$_DFFE_PP_} {t:$_SDFF_PP0_} {t:$_SDFF_PP1_} \
  {t:$_SDFFE_PP0P_} {t:$_SDFFE_PP1P_} %u %u %u %u %u %d

# Rewrite each one as an inverter pair around a register of its complement
# One pass only, because the map's own output has the same cell types.
design -save before_complement
techmap -max_iter 1 -map $complement_dir/complement_map.v @complemented
puts "complement: [llength $names] registers store their complement"

source $complement_dir/complement_proof.tcl
