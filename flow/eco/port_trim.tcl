# Port register trim on the extracted block (design review R10-2)
#
# Sign-off holds every register on a port path of the core clock within 5% of the period
# (45.45 ps) of the mean arrival of all the clock's registers, at every corner. The tree's hook
# port_balance.tcl puts the port registers of a leaf behind a buffer of their own and balances
# them in the flow's estimate, which times clock wires on M7. Extraction of run 13 read the
# balanced leaves up to 35 ps later than the estimate: ingress registers stood 49.0 ps behind
# the mean at SS and 46.7 ps at FF, where the leaf buffer ahead of each balance buffer drives
# only that buffer.
#
# Two steps of the ECO correct the balance on the routed, extracted block:
# - port_trim::unbalance takes out the balance buffer of each leaf whose port registers lie more
#   than the target behind the mean at either corner, where the buffer's own delay, measured at
#   each corner, brings them back within the target. The ECO then routes the joined nets and
#   extracts the block again.
# - port_trim::flavour steps the driver of each leaf that is still beyond the target one
#   threshold-voltage flavour at a time: faster when late, slower when early. A flavour keeps
#   the cell's shapes, so the wires and the extracted parasitics stay valid.
#
# Both read the latencies as sign-off's port skew does (the mean of the earliest and latest
# arrival of the active edge, macros left out), from the extracted parasitics of the session.

namespace eval port_trim {}
set port_trim::corners {slow fast}

# Clock arrival of the rising edge at a pin, in ps at each corner: {slow ps fast ps}
proc port_trim::clock_at {pin_name} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk]} {
    utl::error FLW 740 "No rising clk edge reaches $pin_name."
  }
  return [dict map {corner time} [dict get $times clk] {expr {1e12 * $time}}]
}

# The port registers' offsets from the mean arrival, by the cell that drives their leaf net:
# {means {corner ps} leaves {driver {corner {offset ...}}}}
proc port_trim::leaves {registers} {
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set sums {}
  dict for {pin values} $pins {
    foreach corner $port_trim::corners {
      set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
      dict set sums $corner [expr {$sum + 1e12 * [dict get $values $corner]}]
    }
  }
  set means [dict map {corner sum} $sums {expr {$sum / [dict size $pins]}}]
  set leaves {}
  dict for {pin values} $pins {
    set name [sta::get_full_name $pin]
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    if {![dict exists $registers $instance]} continue
    set net [get_nets -of_objects [get_pins $name]]
    set driver [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
    foreach corner $port_trim::corners {
      set offsets [expr {[dict exists $leaves $driver $corner] ? [dict get $leaves $driver $corner] : {}}]
      lappend offsets [expr {1e12 * [dict get $values $corner] - [dict get $means $corner]}]
      dict set leaves $driver $corner $offsets
    }
  }
  if {![dict size $leaves]} {
    utl::error FLW 741 "No port register was found among the clock's registers."
  }
  return [dict create means $means leaves $leaves]
}

# The latest and the earliest offset of a leaf over the corners
proc port_trim::extremes {offsets} {
  set late -1e9
  set early 1e9
  dict for {corner values} $offsets {
    set late [expr {max($late, [tcl::mathfunc::max {*}$values])}]
    set early [expr {min($early, [tcl::mathfunc::min {*}$values])}]
  }
  return [list $early $late]
}

# Offsets of all port registers: {corner {min max}}
proc port_trim::spread {leaves} {
  set spread {}
  foreach corner $port_trim::corners {
    set values {}
    dict for {driver offsets} $leaves {
      lappend values {*}[dict get $offsets $corner]
    }
    dict set spread $corner [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $spread
}

proc port_trim::format_spread {spread} {
  set words {}
  dict for {corner range} $spread {
    lappend words [format "%s %.1f to %.1f ps" $corner {*}$range]
  }
  return [join $words ", "]
}

# Take out the balance buffers of late leaves; returns {buffer joined_net report_line} for each
proc port_trim::unbalance {registers target} {
  set block [ord::get_db_block]
  set measured [port_trim::leaves $registers]
  set leaves [dict get $measured leaves]
  puts "port_trim: before, [port_trim::format_spread [port_trim::spread $leaves]] from the mean"
  set chosen {}
  dict for {driver offsets} $leaves {
    lassign [port_trim::extremes $offsets] early late
    if {$late <= $target} continue
    set words [format "%s: %d port registers up to %.1f ps behind the mean" $driver \
                 [llength [dict get $offsets slow]] $late]
    if {![string match port_balance_* $driver]} {
      puts "port_trim: $words; its driver is no balance buffer, left"
      continue
    }
    set inside 1
    set predicted {}
    set input [port_trim::clock_at $driver/A]
    set output [port_trim::clock_at $driver/Y]
    foreach corner $port_trim::corners {
      set delay [expr {[dict get $output $corner] - [dict get $input $corner]}]
      set values [dict get $offsets $corner]
      set low [expr {[tcl::mathfunc::min {*}$values] - $delay}]
      set high [expr {[tcl::mathfunc::max {*}$values] - $delay}]
      lappend predicted [format "%s %.1f to %.1f ps (buffer %.1f ps)" $corner $low $high $delay]
      if {abs($low) > $target || abs($high) > $target} {
        set inside 0
      }
    }
    if {!$inside} {
      puts "port_trim: $words; without the buffer [join $predicted {, }], left"
      continue
    }
    lappend chosen [list $driver "$words; without the buffer [join $predicted {, }]"]
  }
  set removed {}
  foreach entry $chosen {
    lassign $entry name line
    set inst [$block findInst $name]
    set input_pin [$inst findITerm A]
    set output_pin [$inst findITerm Y]
    set input_net [$input_pin getNet]
    set output_net [$output_pin getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL"} {
      utl::error FLW 742 "Balance buffer $name is not connected on both sides."
    }
    set loads {}
    foreach pin [$output_net getITerms] {
      if {[$pin getId] != [$output_pin getId]} {
        lappend loads $pin
      }
    }
    if {[llength [$output_net getBTerms]]} {
      utl::error FLW 743 "Balance buffer $name drives a port."
    }
    foreach pin $loads {
      $pin disconnect
    }
    $input_pin disconnect
    $output_pin disconnect
    foreach pin $loads {
      $pin connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    puts "port_trim: took out $line"
    lappend removed [list $name [$input_net getName] $line]
  }
  return $removed
}

# Step the drivers of leaves still beyond the target by one flavour, up to three rounds; a step
# that puts its leaf beyond the target on the other side is taken back. Returns {driver old new}.
proc port_trim::flavour {registers target} {
  set block [ord::get_db_block]
  set faster {R L L SL}
  set slower {SL L L R}
  set swaps {}
  for {set round 1} {$round <= 3} {incr round} {
    set leaves [dict get [port_trim::leaves $registers] leaves]
    if {$round == 1} {
      puts "port_trim: before flavour steps, [port_trim::format_spread [port_trim::spread $leaves]] from the mean"
    }
    set stepped {}
    dict for {driver offsets} $leaves {
      lassign [port_trim::extremes $offsets] early late
      if {$late <= $target && $early >= -$target} continue
      if {$late > $target && $early < -$target} {
        puts [format "port_trim: %s spans %.1f to %.1f ps, no flavour step serves" $driver $early $late]
        continue
      }
      set inst [$block findInst $driver]
      set master [$inst getMaster]
      if {![regexp {^(.*)_(L|R|SL)$} [$master getName] -> stem flavour]} continue
      set steps [expr {$late > $target ? $faster : $slower}]
      if {![dict exists $steps $flavour]} continue
      set next [[ord::get_db] findMaster ${stem}_[dict get $steps $flavour]]
      if {$next eq "NULL" || [eco_master_shape $next] ne [eco_master_shape $master]} continue
      $inst swapMaster $next
      dict set stepped $driver [list [$master getName] [$next getName] [expr {$late > $target ? "late" : "early"}]]
    }
    if {![dict size $stepped]} break
    # Take back a step whose leaf now lies beyond the target on the other side
    set leaves [dict get [port_trim::leaves $registers] leaves]
    dict for {driver step} $stepped {
      lassign $step old new side
      lassign [port_trim::extremes [dict get $leaves $driver]] early late
      if {($side eq "late" && $early < -$target) || ($side eq "early" && $late > $target)} {
        [$block findInst $driver] swapMaster [[ord::get_db] findMaster $old]
        puts [format "port_trim: %s to %s taken back, the leaf then spanned %.1f to %.1f ps" $driver $new $early $late]
        continue
      }
      puts [format "port_trim: round %d, %s %s to %s, the leaf now spans %.1f to %.1f ps" $round $driver $old $new $early $late]
      if {[dict exists $swaps $driver]} {
        set old [lindex [dict get $swaps $driver] 0]
      }
      dict set swaps $driver [list $old $new]
    }
  }
  set leaves [dict get [port_trim::leaves $registers] leaves]
  puts "port_trim: after flavour steps, [port_trim::format_spread [port_trim::spread $leaves]] from the mean"
  return $swaps
}
