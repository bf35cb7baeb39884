# Placed design checks

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set misses 0
set block [ord::get_db_block]

# read the constraints again, so that a name matching nothing is logged
puts "check_place: reading $::env(BORAX_SDC)"
read_sdc $::env(BORAX_SDC)

# list unconstrained endpoints and missing port delays
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -generated_clocks -loops

# check macros: placed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    if {$status ne "FIRM" && $status ne "LOCKED" && $status ne "PLACED"} {
        puts "MISS macro [$inst getName] is $status"
        incr misses
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "MISS macro [$inst getName] lies outside the core"
        incr misses
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        puts "MISS macro [$inst getName] is off the manufacturing grid"
        incr misses
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "MISS macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
            incr misses
        }
    }
}
puts "check_place: [llength $macros] macros"

# check every supply pin is on a supply net
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            puts "MISS [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            incr misses
        }
    }
}
puts "check_place: $supply_pins supply pins"

puts "check_place: $misses misses"
if {$misses > 0} {
    exit 1
}
