# Scan chain stitch

source [file join [file dirname [info script]] scan_common.tcl]

# Order flops along a U: down the west half in rows, back up the east half.
# Each half is cut into rows of a height that balances travel along and across them.
proc scan::order {flops} {
  set count [llength $flops]
  if {$count < 2} {
    return [lmap flop $flops {lindex $flop 0}]
  }
  set by_x [lsort -real -index 1 $flops]
  set half [expr {($count + 1) / 2}]
  set ordered {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {down up} {
    if {[llength $part] == 0} {
      continue
    }
    set xs [lmap flop $part {lindex $flop 1}]
    set ys [lmap flop $part {lindex $flop 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set height [expr {[tcl::mathfunc::max {*}$ys] - $bottom + 1.0}]
    set row_height [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $part]))}]
    set keyed {}
    foreach flop $part {
      lassign $flop name x y
      set row [expr {int(($y - $bottom) / $row_height)}]
      if {$direction == "down"} {
        set row [expr {-$row}]
      }
      set along [expr {($row % 2 == 0) ? $x : -$x}]
      lappend keyed [list $name $row $along]
    }
    foreach flop [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
      lappend ordered [lindex $flop 0]
    }
  }
  return $ordered
}

# Find or make the net on a port
proc scan::port_net {block port} {
  set net [$port getNet]
  if {$net == "NULL"} {
    set net [$block findNet [$port getName]]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block [$port getName]]
    }
    $port connect $net
  }
  return $net
}

# Remove ties and buffers left driving nothing
proc scan::remove_dangling {net} {
  if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      return
    }
  }
  if {$driver != ""} {
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^TIE} $master_name] && ![scan::is_buffer $master_name]} {
      return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      scan::remove_dangling $input
    }
  }
  odb::dbNet_destroy $net
}

set block [ord::get_db_block]

# Collect scan flops by clock
set core_flops {}
set ring_flops {}
set unplaced 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
  set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
  set root [scan::clock_root [$inst findITerm CLK]]
  switch -- $root {
    clk {lappend core_flops [list [$inst getName] $x $y]}
    ring_clk {lappend ring_flops [list [$inst getName] $x $y]}
    default {utl::error FLW 911 "Scan flop [$inst getName] is clocked from '$root', not clk or ring_clk."}
  }
}
if {$unplaced > 0} {
  utl::error FLW 912 "$unplaced scan flops are not placed. Stitch after global placement."
}
if {[llength $core_flops] < 7 || [llength $ring_flops] < 1} {
  utl::error FLW 913 "Too few scan flops: [llength $core_flops] on clk, [llength $ring_flops] on ring_clk."
}

# Keep each flop's place for the length report
foreach flop [concat $core_flops $ring_flops] {
  set place([lindex $flop 0]) [lrange $flop 1 2]
}

# Split clk flops into seven strips of equal count, west to east
set core_flops [lsort -real -index 1 $core_flops]
set core_chains 7
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {([llength $core_flops] * ($chain + 1)) / $core_chains}]
  lappend chains [scan::order [lrange $core_flops $start [expr {$end - 1}]]]
  set start $end
}
lappend chains [scan::order $ring_flops]

# Stitch each chain from scan_in to scan_out
set scan_en_net [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < 8} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port == "NULL" || $out_port == "NULL"} {
    utl::error FLW 914 "Port scan_in\[$chain\] or scan_out\[$chain\] is missing."
  }
  set previous [scan::port_net $block $in_port]

  # Buffer the port, as every switching port must be
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  scan::port_buffer $block "scan_in_buffer_$chain" $in_port $previous $buffered
  set previous $buffered
  foreach name [lindex $chains $chain] {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set enable [$inst findITerm SE]
    if {[$enable getNet] == "NULL"} {
      $enable connect $scan_en_net
    }
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "scan_${chain}_[llength [$block getNets]]"]
      $output connect $previous
    }
  }

  # Drop the tie on scan_out and drive it from the last flop.
  # Rename the old net first, because a netlist writer would join a leftover net of the
  # port's own name to the port.
  set old_net [$out_port getNet]
  if {$old_net != "NULL"} {
    $out_port disconnect
    if {[$old_net getName] == [$out_port getName]} {
      $old_net rename "[$out_port getName]_unstitched"
    }
    scan::remove_dangling $old_net
  }
  set buffered [odb::dbNet_create $block "scan_out_buffered_$chain"]
  $out_port connect $buffered
  scan::port_buffer $block "scan_out_buffer_$chain" $out_port $previous $buffered
}

# Join the supplies of the port buffers and of the buffers that timing-driven
# placement added
global_connect

# Write the chain report
if {[info exists ::env(SCAN_CHAINS_REPORT)]} {
  set report_file $::env(SCAN_CHAINS_REPORT)
} else {
  set report_file [file join $::env(REPORTS_DIR) scan_chains.txt]
}
set report [open $report_file w]
puts $report "# Scan chains of [$block getName], shift order from scan_in to scan_out"
puts $report "# Every SDFH stage inverts, so scan_out shows scan_in inverted when parity is 1."
for {set chain 0} {$chain < 8} {incr chain} {
  set names [lindex $chains $chain]
  set clock [expr {$chain < $core_chains ? "clk" : "ring_clk"}]
  set length [llength $names]
  puts $report "chain $chain clock $clock length $length parity [expr {$length % 2}]"
  set wire 0.0
  set last {}
  foreach name $names {
    puts $report "  $name"
    if {$last != ""} {
      lassign $place($last) x0 y0
      lassign $place($name) x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set last $name
  }
  puts [format "Scan stitch: chain %d on %s, %d flops, %.0f um between flops" $chain $clock $length $wire]
}
close $report
puts "Scan stitch: report in $report_file"
