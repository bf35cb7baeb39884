# Scan netlist helpers

namespace eval scan {
  variable root_of_net
  array set root_of_net {}
}

# Tell buffers and inverters from logic
proc scan::is_buffer {master_name} {
  return [regexp {^(BUF|HB[0-9]|INV|CKINV)} $master_name]
}

proc scan::is_flop {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

# Find the output pin or input port that drives a net
proc scan::driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none {}]
}

# Follow a net back through buffers and inverters to its real driver
proc scan::source {net} {
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    lassign [scan::driver $net] kind object
    if {$kind != "pin"} {
      return [list $kind $object]
    }
    set inst [$object getInst]
    set master_name [[$inst getMaster] getName]
    if {![scan::is_buffer $master_name]} {
      return [list pin $object]
    }
    set net [[$inst getFirstInput] getNet]
  }
  return [list none {}]
}

# Trace a clock pin back through gates and buffers to its port
proc scan::clock_root {iterm} {
  variable root_of_net
  set net [$iterm getNet]
  if {$net == "NULL"} {
    return ""
  }
  set start [$net getName]
  if {[info exists root_of_net($start)]} {
    return $root_of_net($start)
  }
  set root ""
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    lassign [scan::driver $net] kind object
    if {$kind == "port"} {
      set root $object
      break
    }
    if {$kind != "pin"} {
      break
    }
    set inst [$object getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match "ICG*" $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[scan::is_buffer $master_name]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      break
    }
  }
  set root_of_net($start) $root
  return $root
}

# Put a buffer from net input to net output beside a port
proc scan::port_buffer {block name port input output} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output

  set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
