# Gated branch balance, release 1.2
#
# Release 1.0's hook (flow/hooks/gate_balance.tcl) with two changes for the register clock
# gates of release 1.2, many of which sit below a lane or engine gate:
# - a clock gate's CLK pin is not a register sink, so a nested gate's registers count only
#   in its own branch, never in the branch above it;
# - branches are balanced from the top down, so that a nested branch is measured after the
#   buffers of the branch above it are in.
# The first comment of release 1.0's hook follows.
#
# The tree builder balances the registers behind the clock gates against the free tree only
# coarsely. In run 09 the extracted tree clocked the two lane branches 45 and 53 ps ahead of
# the free registers at SS, and the eight engine branches 9 to 21 ps ahead, which set the hold
# misses from the lanes into the code buffer, the port skew of the lane 1 address registers
# and part of the select paths' setup miss. This hook delays each early branch by a chain of
# buffers at its gate's output, in front of the register subtrees only, so that the macro
# subtrees keep their lead.
#
# The estimate after the tree reads each gated branch later than extraction does, by 5 to
# 25 ps (12.5 ps on average over the ten branches of run 09, with clock wires estimated on
# M7). So each branch is balanced to lag the free registers by that much in the estimate.
# The engine branches lag by 20 ps more, as useful skew for the select paths from the code
# slots, because the engines' own outputs into the adder tree kept over 80 ps of setup slack
# in run 09.

namespace eval gate_balance {}
set gate_balance::cell BUFx4_ASAP7_75t_L
set gate_balance::lags {*u_engine.* 32.5 * 12.5}
set gate_balance::tolerance 8.0
set gate_balance::max_stages 5

# Register clock pins and macro flag below one load pin of a clock net
proc gate_balance::sinks {pin} {
  set registers {}
  set macro 0
  set front [list $pin]
  while {[llength $front] > 0} {
    set next {}
    foreach load $front {
      set cell [get_cells -of_objects $load]
      set ref [get_property $cell ref_name]
      if {[string match fakeram* $ref]} {
        set macro 1
        continue
      }
      # A nested clock gate heads a branch of its own
      if {[string match ICG* $ref]} {
        continue
      }
      if {[string match BUF* $ref] || [string match INV* $ref]} {
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
          set net [get_nets -quiet -of_objects $out]
          if {$net eq ""} continue
          foreach sink [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lappend next $sink
          }
        }
      } elseif {[get_property $load lib_pin_name] eq "CLK"} {
        lappend registers $load
      }
    }
    set front $next
  }
  return [list $registers $macro]
}

proc gate_balance::mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Number of clock gates above a gate's CLK pin, through buffers and inverters
proc gate_balance::depth {gate} {
  set depth 0
  set pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  for {set step 0} {$step < 64} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if {[string match ICG* $ref]} {
      incr depth
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } elseif {[string match BUF* $ref] || [string match INV* $ref]} {
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    } else {
      break
    }
  }
  return $depth
}

# Find each gate's register loads, top-level gates first
estimate_parasitics -placement
set gate_balance::branches {}
set gate_balance::gated {}
set gate_balance::order {}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  lappend gate_balance::order [list $gate [gate_balance::depth $gate]]
}
set gate_balance::order [lsort -integer -index 1 $gate_balance::order]
puts "gate_balance: [llength $gate_balance::order] clock gates, [llength [lsearch -all -index 1 $gate_balance::order 0]] at the top, the deepest [lindex $gate_balance::order end 1] below another"
foreach item $gate_balance::order {
  set gate [lindex $item 0]
  set output [get_pins -of_objects $gate -filter "direction == output"]
  set net [get_nets -of_objects $output]
  set loads {}
  set registers {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lassign [gate_balance::sinks $load] below macro
    if {$macro || [llength $below] == 0} continue
    lappend loads $load
    lappend registers {*}$below
  }
  if {[llength $loads] == 0} continue
  lappend gate_balance::branches [list $gate $net $loads $registers]
  foreach pin $registers {
    dict set gate_balance::gated [get_full_name $pin] 1
  }
}

# Take the free registers of the core clock as the reference
set gate_balance::free {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![dict exists $gate_balance::gated [get_full_name $pin]]} {
    lappend gate_balance::free $pin
  }
}
set gate_balance::reference [gate_balance::mean $gate_balance::free]
puts [format "gate_balance: %d free registers at %.1f ps" [llength $gate_balance::free] $gate_balance::reference]

# Delay each early branch one buffer at a time
set gate_balance::added 0
foreach branch $gate_balance::branches {
  lassign $branch gate net loads registers
  set gate_name [get_full_name $gate]
  set label [regsub -all {[^A-Za-z0-9]+} $gate_name _]
  foreach {pattern lag} $gate_balance::lags {
    if {[string match $pattern $gate_name]} break
  }
  set early [expr {$gate_balance::reference + $lag - [gate_balance::mean $registers]}]
  set stage 0
  while {$early > $gate_balance::tolerance && $stage < $gate_balance::max_stages} {
    set origin [[sta::sta_to_db_inst $gate] getLocation]
    set location [list [expr {[lindex $origin 0] / 1000.0}] [expr {[lindex $origin 1] / 1000.0}]]
    set name gate_balance_${label}_$stage
    insert_buffer -buffer_cell $gate_balance::cell -net $net -load_pins $loads \
      -location $location -buffer_name $name -net_name ${name}_net
    # A single load pin keeps insert_buffer from naming the new net
    set net [get_nets -of_objects [get_pins ${name}/Y]]
    incr stage
    incr gate_balance::added
    estimate_parasitics -placement
    set early [expr {$gate_balance::reference + $lag - [gate_balance::mean $registers]}]
  }
  puts [format "gate_balance: %s, %d registers, %d buffers, %.1f ps ahead of the target" $gate_name [llength $registers] $stage $early]
}
puts "gate_balance: $gate_balance::added buffers added"
