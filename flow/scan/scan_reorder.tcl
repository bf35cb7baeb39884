# Scan chain reorder by clock arrival, after the clock tree
#
# The chains are stitched by location after global placement, before the tree
# exists. Run 08 showed the cost: a hop from a flop on a late leaf of the tree to
# one on an early leaf needs up to 115 ps of delay at the fast corner, and hold
# repair left -48.8 ps after 751 buffers. This hook keeps each chain's flops and
# ports and changes only their order:
#
#   - flops are grouped by the leaf net of the tree that clocks them;
#   - groups are taken in falling order of clock arrival, in bands of
#     SCAN_REORDER_BAND_PS (default 15 ps), so that a hop from one band to the next
#     always goes from a later clock to an earlier one, which holds;
#   - inside a band the groups, and inside a group the flops, follow the U-shaped
#     walk of the stitch, so that hops stay short;
#   - a hop longer than SCAN_REORDER_BUFFER_UM (default 15 um) starts with a buffer
#     beside the flop that drives it, so that the long scan wire does not load the
#     flop's functional output (a trial without it put -94.7 ps on a select path
#     whose first flop drove a distant scan input).
#
# Arrivals are the early ones at the fast corner, where hold is judged.
#
# It reads the stitch's chain report and writes the new order to
# REPORTS_DIR/scan_chains_cts.txt in the same format. It runs before timing repair.

source [file join [file dirname [info script]] scan_common.tcl]

namespace eval scan {
  variable reorder_band 15.0
  variable reorder_buffer_um 15.0
  if {[info exists ::env(SCAN_REORDER_BAND_PS)]} {
    set reorder_band $::env(SCAN_REORDER_BAND_PS)
  }
  if {[info exists ::env(SCAN_REORDER_BUFFER_UM)]} {
    set reorder_buffer_um $::env(SCAN_REORDER_BUFFER_UM)
  }
}

# Read a chain report: a list of {index clock names}
proc scan::read_report {path} {
  if {![file exists $path]} {
    utl::error FLW 931 "Chain report $path not found."
  }
  set chains {}
  set file [open $path r]
  set index -1
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+) parity} $line -> number clock length]} {
      set index $number
      dict set chains $index [dict create clock $clock length $length names {}]
    } elseif {[regexp {^  (\S+)$} $line -> name] && $index >= 0} {
      dict with chains $index {
        lappend names $name
      }
    }
  }
  close $file
  return $chains
}

# Reuse the stitch's walk (defined in scan_stitch.tcl, which is not sourced here)
proc scan::walk {items} {
  set count [llength $items]
  if {$count < 2} {
    return [lmap item $items {lindex $item 0}]
  }
  set by_x [lsort -real -index 1 $items]
  set half [expr {($count + 1) / 2}]
  set ordered {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {down up} {
    if {[llength $part] == 0} {
      continue
    }
    set xs [lmap item $part {lindex $item 1}]
    set ys [lmap item $part {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set height [expr {[tcl::mathfunc::max {*}$ys] - $bottom + 1.0}]
    set row_height [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $part]))}]
    set keyed {}
    foreach item $part {
      lassign $item name x y
      set row [expr {int(($y - $bottom) / $row_height)}]
      if {$direction == "down"} {
        set row [expr {-$row}]
      }
      set along [expr {($row % 2 == 0) ? $x : -$x}]
      lappend keyed [list $name $row $along]
    }
    foreach item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
      lappend ordered [lindex $item 0]
    }
  }
  return $ordered
}

# Remove buffers left driving nothing, back to the first net that still has a load.
# The stitch has its own copy (scan::remove_dangling, which also removes ties); it is
# not shared through scan_common.tcl so that this hook leaves the placement stage as it is.
proc scan::drop_unused {net} {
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
  if {$driver == "" || ![scan::is_buffer [[[$driver getInst] getMaster] getName]]} {
    return
  }
  set inst [$driver getInst]
  set input [[$inst getFirstInput] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  scan::drop_unused $input
}

# A buffer beside a flop, from its output net to a new net for the next scan input
proc scan::hop_buffer {block name flop input} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set box [$flop getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $output
}

set scan::block [ord::get_db_block]
set scan::hops 0
set scan::dbu [$scan::block getDbUnitsPerMicron]
set scan::report_in [file join $::env(REPORTS_DIR) scan_chains.txt]
set scan::report_out [file join $::env(REPORTS_DIR) scan_chains_cts.txt]
set scan::chains [scan::read_report $scan::report_in]
if {[dict size $scan::chains] != 8} {
  utl::error FLW 932 "Chain report $scan::report_in gives [dict size $scan::chains] chains, 8 expected."
}

# Early clock arrival at every flop's clock pin, from the estimated tree
estimate_parasitics -placement
array unset scan::arrival
foreach pin [get_pins -quiet */CLK] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm == "NULL" || $iterm == ""} {
    continue
  }
  set scan::arrival([[$iterm getInst] getName]) [get_property $pin arrival_min_rise]
}

set scan::out [open $scan::report_out w]
puts $scan::out "# Scan chains of [$scan::block getName], shift order from scan_in to scan_out"
puts $scan::out "# Every SDFH stage inverts, so scan_out shows scan_in inverted when parity is 1."
puts $scan::out "# Reordered after the clock tree by flow/scan/scan_reorder.tcl (band $scan::reorder_band ps)."
set scan::old_nets {}
dict for {scan::index scan::chain} $scan::chains {
  set names [dict get $scan::chain names]
  if {[llength $names] != [dict get $scan::chain length]} {
    utl::error FLW 933 "Chain $scan::index lists [llength $names] flops, length [dict get $scan::chain length]."
  }

  # Group by leaf net and note each group's arrival and centre
  array unset members
  array unset place
  foreach name $names {
    set inst [$scan::block findInst $name]
    if {$inst == "NULL" || ![string match "SDFH*" [[$inst getMaster] getName]]} {
      utl::error FLW 934 "Chain $scan::index: $name is not a scan flop in the database."
    }
    if {![info exists scan::arrival($name)]} {
      utl::error FLW 935 "Chain $scan::index: no clock arrival for $name."
    }
    set box [$inst getBBox]
    set place($name) [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $scan::dbu)}] \
      [expr {([$box yMin] + [$box yMax]) / (2.0 * $scan::dbu)}]]
    lappend members([[[$inst findITerm CLK] getNet] getName]) $name
  }
  set bands {}
  foreach leaf [lsort [array names members]] {
    set sum 0.0
    set cx 0.0
    set cy 0.0
    foreach name $members($leaf) {
      set sum [expr {$sum + $scan::arrival($name)}]
      lassign $place($name) x y
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
    }
    set count [llength $members($leaf)]
    set band [expr {int(floor($sum / $count / $scan::reorder_band))}]
    dict lappend bands $band [list $leaf [expr {$cx / $count}] [expr {$cy / $count}]]
  }

  # Latest band first; inside a band, groups and flops along the walk
  set order {}
  foreach band [lsort -integer -decreasing [dict keys $bands]] {
    foreach leaf [scan::walk [dict get $bands $band]] {
      set items [lmap name $members($leaf) {concat [list $name] $place($name)}]
      lappend order {*}[scan::walk $items]
    }
  }

  # Rewire from the scan_in buffer to the scan_out buffer
  set in_buffer [$scan::block findInst "scan_in_buffer_$scan::index"]
  set out_buffer [$scan::block findInst "scan_out_buffer_$scan::index"]
  if {$in_buffer == "NULL" || $out_buffer == "NULL"} {
    utl::error FLW 936 "Chain $scan::index: port buffers of the stitch not found."
  }
  set previous [[$in_buffer findITerm Y] getNet]
  set last {}
  set hop 0
  foreach name [concat $order [list [$out_buffer getName]]] {
    set inst [$scan::block findInst $name]
    set sink [$inst findITerm [expr {$name == [$out_buffer getName] ? "A" : "SI"}]]
    if {[$sink getNet] != "NULL"} {
      lappend scan::old_nets [[$sink getNet] getName]
      $sink disconnect
    }
    if {$last != ""} {
      set box [$inst getBBox]
      set x1 [expr {([$box xMin] + [$box xMax]) / (2.0 * $scan::dbu)}]
      set y1 [expr {([$box yMin] + [$box yMax]) / (2.0 * $scan::dbu)}]
      lassign $place($last) x0 y0
      if {abs($x1 - $x0) + abs($y1 - $y0) > $scan::reorder_buffer_um} {
        set previous [scan::hop_buffer $scan::block "scan_hop_${scan::index}_$hop" \
          [$scan::block findInst $last] $previous]
        incr hop
        incr scan::hops
      }
    }
    $sink connect $previous
    if {$name == [$out_buffer getName]} {
      break
    }
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $scan::block "scan_${scan::index}_[llength [$scan::block getNets]]"]
      $output connect $previous
    }
    set last $name
  }

  # Report the new order and its length
  set length [llength $order]
  puts $scan::out "chain $scan::index clock [dict get $scan::chain clock] length $length parity [expr {$length % 2}]"
  set wire 0.0
  set last {}
  foreach name $order {
    puts $scan::out "  $name"
    if {$last != ""} {
      lassign $place($last) x0 y0
      lassign $place($name) x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set last $name
  }
  puts [format "Scan reorder: chain %d, %d flops on %d leaves in %d bands, %.0f um between flops" \
    $scan::index $length [array size members] [dict size $bands] $wire]
}
close $scan::out

# Drop the buffers that served only the old order
set scan::dropped [llength [$scan::block getInsts]]
foreach name [lsort -unique $scan::old_nets] {
  set net [$scan::block findNet $name]
  if {$net != "NULL"} {
    scan::drop_unused $net
  }
}
set scan::dropped [expr {$scan::dropped - [llength [$scan::block getInsts]]}]
puts "Scan reorder: $scan::hops hop buffers added, $scan::dropped buffers of the old order removed, report in $scan::report_out"
