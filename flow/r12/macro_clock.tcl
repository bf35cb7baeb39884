# Macro clock lead (design review R9), release 1.2
#
# Release 1.0's hook (flow/hooks/macro_clock.tcl), changed in one place: in release 1.2's tree
# a delay chain can drive a macro's clock pin directly, and its upper buffers can also clock a
# register branch. The chain's last buffer then stays as the macro's own buffer, as the tree
# buffer below the chain does in release 1.0, and only the buffers that clock the macro alone
# are taken out.
#
# The tree builder gives the SRAMs a tree of their own and pads it with a chain of
# delay buffers (delaybuf_*) so that the macros are clocked with the mean register.
# Run 08 showed what that costs: each macro was clocked about 55 ps after the
# registers that drive its inputs, so its 50 ps input hold took 4,276 inputs' worth
# of hold buffers, while its read paths kept 150 to 186 ps of hold slack and its
# write paths 367 to 559 ps of setup slack.
#
# This hook takes the delay chain out of each macro tree, so that the macros are
# clocked straight behind their clock gate, ahead of the registers at their pins.
# It runs after the tree is built and before timing repair, which then sees the
# lead. It stops the flow if a macro clock does not reach a clock gate through
# buffers, or if a delay chain drives anything else.

namespace eval macro_clock {}

# Output pin of the instance that drives a net, or NULL
proc macro_clock::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

set macro_clock::block [ord::get_db_block]
set macro_clock::bypassed 0
set macro_clock::removed 0
set macro_clock::macros 0
foreach inst [$macro_clock::block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_clock::macros
  set clock_pin [$inst findITerm clk]
  if {$clock_pin == "NULL" || [$clock_pin getNet] == "NULL"} {
    utl::error FLW 921 "Macro [$inst getName] has no clock net."
  }

  # Walk up from the macro through the tree's buffers to its clock gate,
  # keeping the chain of delay buffers met on the way
  set net [$clock_pin getNet]
  set delay_chain {}
  set below "NULL"
  set gate "NULL"
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [macro_clock::driver $net]
    if {$driver == "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    set master_name [[$driver_inst getMaster] getName]
    if {[string match "ICG*" $master_name]} {
      set gate $driver_inst
      break
    }
    if {![string match "BUF*" $master_name]} {
      break
    }
    set input [$driver_inst findITerm A]
    if {[string match "delaybuf_*" [$driver_inst getName]]} {
      lappend delay_chain $driver_inst
    } elseif {[llength $delay_chain] == 0} {
      set below $input
    }
    set net [$input getNet]
  }
  if {$gate == "NULL"} {
    utl::error FLW 922 "The clock of macro [$inst getName] does not reach a clock gate through buffers."
  }
  if {[llength $delay_chain] == 0} {
    puts "macro_clock: [$inst getName] has no delay buffers"
    continue
  }
  if {$below == "NULL"} {
    set below [[lindex $delay_chain 0] findITerm A]
    set delay_chain [lrange $delay_chain 1 end]
    puts "macro_clock: [$inst getName] is driven by its delay chain directly, whose last buffer stays"
    if {[llength $delay_chain] == 0} {
      continue
    }
  }

  # Keep the buffers above the first one that also clocks other sinks
  # The tree builder can share a chain's upper buffers, or a tree buffer between them, with a
  # register branch, so only the unbroken run of delay buffers that drive one load each goes.
  set own_chain [list [lindex $delay_chain 0]]
  foreach buffer [lrange $delay_chain 1 end] {
    set lower [lindex $own_chain end]
    set net [[$buffer findITerm Y] getNet]
    if {$net ne [[$lower findITerm A] getNet] || [llength [$net getITerms]] != 2} {
      puts "macro_clock: [$inst getName] shares the clock above [$lower getName]"
      break
    }
    lappend own_chain $buffer
  }
  set delay_chain $own_chain

  # Each delay buffer but the last must drive only the next one
  foreach buffer [lrange $delay_chain 0 end-1] {
    set loads [llength [[[$buffer findITerm Y] getNet] getITerms]]
    if {$loads != 2} {
      utl::error FLW 924 "Delay buffer [$buffer getName] of macro [$inst getName] drives [expr {$loads - 1}] pins."
    }
  }
  set first [lindex $delay_chain 0]
  if {[llength [[[$first findITerm Y] getNet] getITerms]] != 2} {
    utl::error FLW 925 "Delay buffer [$first getName] of macro [$inst getName] drives more than the macro tree."
  }

  # Hang the macro tree on the gate's net and take the chain out
  set top [lindex $delay_chain end]
  set gate_net [[$top findITerm A] getNet]
  $below disconnect
  $below connect $gate_net
  foreach buffer $delay_chain {
    set output_net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    incr macro_clock::removed
  }
  incr macro_clock::bypassed
  puts "macro_clock: [$inst getName] now hangs on [$gate_net getName] ([llength $delay_chain] delay buffers removed)"
}
puts "macro_clock: $macro_clock::macros macros, $macro_clock::bypassed delay chains taken out, $macro_clock::removed delay buffers removed"
if {$macro_clock::macros != 20} {
  utl::error FLW 926 "Found $macro_clock::macros macros, 20 expected."
}
