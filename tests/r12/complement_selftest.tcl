# Complement register self-test

yosys -import
set work $::env(COMPLEMENT_WORK)
set fault $::env(COMPLEMENT_CASE)
set flow_dir [file normalize [file dirname [info script]]/../../flow/r12]
set target {drain_count[0]}

# Synthesize the ingress to generic cells
read_slang $work/rtl/borax_pkg.sv $work/rtl/ingress.sv --top ingress
synth -flatten -noabc -top ingress
yosys rename -wire

# Choose the registers as the flow does
write_json $work/ingress.json
exec $::env(PYTHON_EXE) $flow_dir/complement_select.py --top ingress $work/ingress.json $work/chosen.txt >@ stdout
set input [open $work/chosen.txt]
set names [split [string trim [read $input]] \n]
close $input

# Find the register with the planted fault and add it to the rewrite
set register {}
foreach cell [tee -q -s result.string select -list {t:$_SDFF*}] {
  regsub {^[^/]*/} $cell {} cell
  if {[string first "$target\$" $cell] == 0} {
    set register $cell
  }
}
if {$register eq {}} {
  error "complement_selftest: no register $target with a synchronous reset"
}
puts "complement_selftest: $register, chosen by the flow: [expr {[lsearch -exact $names $register] >= 0}]"
set names [lsort -unique [concat $names [list $register]]]
set complement_names $work/names_$fault.txt
set output [open $complement_names w]
puts $output [join $names \n]
close $output
set output [open $work/others_$fault.sel w]
foreach name $names {
  if {$name ne $register} {
    puts $output "ingress/$name"
  }
}
close $output

# Rewrite, with the reset value of the target left as it was for the fault
design -save before_complement
select -set others -read $work/others_$fault.sel
techmap -max_iter 1 -map $flow_dir/complement_map.v @others
if {$fault eq "wrong_reset"} {
  techmap -max_iter 1 -D UNINVERTED_RESET -map $flow_dir/complement_map.v ingress/$register
} else {
  techmap -max_iter 1 -map $flow_dir/complement_map.v ingress/$register
}
puts "complement_selftest: case $fault, [llength $names] registers store their complement"

# Prove it as the flow does
set complement_top ingress
set complement_log $work/proof_$fault.log
source $flow_dir/complement_proof.tcl
