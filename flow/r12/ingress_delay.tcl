# Ingress data delay, release 1.2 (specification, "Repair, hold and dummy-load buffers")
#
# Each bit of s_axis_tdata feeds up to three registers, and each path needs about 65 ps of hold
# at FF once the gated registers lose their multiplexers. Release 1.1's repair added that delay
# at every endpoint with BUFx2. Here two hold cells go between each data port and its input
# buffer, ahead of the split, before hold repair runs. The control inputs (s_axis_tvalid,
# s_axis_tlast, s_axis_tdest, s_axis_tuser) have no setup slack to give and keep repair at
# their endpoints. The step stops the flow if a data port does not drive exactly one input buffer.

namespace eval ingress_delay {}
set ingress_delay::cell HB4xp67_ASAP7_75t_R
set ingress_delay::stages 2

proc ingress_delay::run {} {
  set block [ord::get_db_block]
  set ports 0
  set added 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match {s_axis_tdata*} $name]} continue
    incr ports
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      utl::error FLW 941 "Port $name drives [llength $loads] pins, one input buffer expected."
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      utl::error FLW 942 "Port $name drives [[$inst getMaster] getName], an input buffer expected."
    }
    set box [$inst getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    set pin [get_pins "[string map {\\ {}} [$inst getName]]/[[$load getMTerm] getName]"]
    set label [regsub -all {[^A-Za-z0-9]+} $name _]
    set net_name [$net getName]
    for {set stage 0} {$stage < $ingress_delay::stages} {incr stage} {
      set buffer ingress_delay_${label}_$stage
      insert_buffer -buffer_cell $ingress_delay::cell -net [get_nets $net_name] -load_pins $pin \
        -location $location -buffer_name $buffer -net_name ${buffer}_net
      set net_name ${buffer}_net
      incr added
    }
  }
  if {$ports != 256} {
    utl::error FLW 943 "Found $ports s_axis_tdata ports, 256 expected."
  }
  puts "ingress_delay: $added hold cells on $ports data ports"
}

ingress_delay::run
