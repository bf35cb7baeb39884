# Shift mode hold from ring_clk to clk

set netlist $::env(SHIFT_NETLIST)
set sdc $::env(SHIFT_SDC)
set top $::env(SHIFT_TOP)
set corners $::env(CORNERS)

# Read the libraries by corner, as the flow does
define_corners {*}$corners
foreach corner $corners {
  set libraries $::env([string toupper $corner]_LIB_FILES)
  puts "shift_hold: reading [llength $libraries] libraries for $corner"
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
}

# Link the netlist and read the shift constraints
puts "shift_hold: reading $netlist"
read_verilog $netlist
link_design $top
puts "shift_hold: reading $sdc"
source $sdc

# Time hold from each ring_clk register into clk
set misses 0
set launch {}
foreach register {u_config_ring.cfg_req u_config_ring.cfg_hold u_config_ring.status_ack} {
  set cells [get_cells -quiet "$register\$_*"]
  if {[llength $cells] != 1} {
    puts "shift_hold: MISS $register matches [llength $cells] cells, not one"
    incr misses
    continue
  }
  set name [get_full_name $cells]
  lappend launch $cells
  foreach corner $corners {
    set paths [find_timing_paths -path_delay min -from $cells -to [get_clocks clk] -corner $corner \
                 -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set timed 0
    foreach path_end $paths {
      if {[$path_end is_unconstrained] || ![$path_end is_check]} {
        continue
      }
      set endpoint [get_full_name [$path_end pin]]
      set clock [get_name [$path_end target_clk]]
      if {$clock ne "clk"} {
        continue
      }
      incr timed
      set slack [sta::time_sta_ui [$path_end slack]]
      puts [format "shift_hold: %s %s -> %s hold slack %.1f ps" $corner $name $endpoint $slack]
    }
    if {$timed == 0} {
      puts "shift_hold: MISS $corner $name has no timed hold path into clk"
      incr misses
    }
  }
}

# Keep the full paths for the log
foreach corner [expr {[llength $launch] ? $corners : {}}] {
  report_checks -path_delay min -from $launch -to [get_clocks clk] -corner $corner \
    -group_path_count 10 -endpoint_path_count 1 -digits 1
}

if {$misses > 0} {
  puts "shift_hold: $misses misses"
  puts "shift_hold: FAIL"
  exit 1
}
puts "shift_hold: PASS"
exit 0
