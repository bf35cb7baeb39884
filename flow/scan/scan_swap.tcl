# Scan flop swap

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]

# Refuse flops without a scan twin
foreach inst [$block getInsts] {
  if {[string match "DFFHQx4*" [[$inst getMaster] getName]]} {
    utl::error FLW 901 "[$inst getName] is DFFHQx4, which has no scan twin. Put DFFHQx4_ASAP7_75t_* in DONT_USE_CELLS."
  }
}

# Find the scan enable
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port == "NULL" || [$scan_en_port getNet] == "NULL"} {
  utl::error FLW 902 "Port scan_en is missing or has no net."
}
set scan_en_net [$scan_en_port getNet]

# Sort every flop
set swap_list {}
set kept_async {}
set kept_reset {}
set kept_first {}
set kept_other {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![scan::is_flop $master_name]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    if {[string match "DFFASR*" $master_name]} {
      lappend kept_async $name
    } else {
      lappend kept_other "$name ($master_name)"
    }
    continue
  }
  if {[regexp {^(u_core_reset|u_ring_reset)[./]} $name]} {
    lappend kept_reset $name
    continue
  }

  # Leave synchronizer first stages plain, found from what drives D.
  # A flop fed only through buffers by a flop of another clock, or by a
  # flop with an asynchronous reset, samples a signal that is asynchronous to it.
  set root [scan::clock_root [$inst findITerm CLK]]
  if {$root == ""} {
    utl::error FLW 903 "Clock of flop $name does not trace back to a port."
  }
  lassign [scan::source [[$inst findITerm D] getNet]] kind object
  set first_stage 0
  if {$kind == "pin"} {
    set source_inst [$object getInst]
    set source_master [[$source_inst getMaster] getName]
    if {[scan::is_flop $source_master]} {
      set source_root [scan::clock_root [$source_inst findITerm CLK]]
      if {$source_root != $root || [string match "DFFASR*" $source_master]} {
        set first_stage 1
      }
    }
  } elseif {$kind == "port" && $object in {rst_n ring_rst_n}} {
    set first_stage 1
  }
  if {$first_stage} {
    lappend kept_first $name
    continue
  }
  lappend swap_list [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
}

# Swap each flop for its scan twin, keeping its name.
# The twin has two more pins, so odb cannot swap the master in place.
set db [ord::get_db]
foreach entry $swap_list {
  lassign $entry inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin == "NULL"} {
    utl::error FLW 904 "Master $twin_name is not loaded."
  }
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  if {$status != "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
}

# Read the constraints again, since the crossing exceptions name the scan flops
source $::env(BORAX_SDC)

# Report the split
puts "Scan swap: [llength $swap_list] flops now scan flops"
puts "Scan swap: [llength $kept_async] flops with asynchronous set or reset kept plain"
puts "Scan swap: [llength $kept_reset] reset synchronizer flops kept plain"
puts "Scan swap: [llength $kept_first] synchronizer first stages kept plain"
foreach name $kept_first {
  puts "  first stage $name"
}
if {[llength $kept_other] > 0} {
  utl::warn FLW 905 "[llength $kept_other] flops have no scan twin and stay out of the chains: [lrange $kept_other 0 9]"
}
