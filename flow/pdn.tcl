# Borax-TSE power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 every 2.7 um feeds the rails and crosses the M4 supply stripes of every SRAM.
# At 5.4 um, run 09's two clock buffers at a macro's edge drew 100 uA through 5 um of rail
# to the first via stack, which alone dropped 17.7 mV.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3

# M6 every 5.4 um carries the current east-west to the feed columns. At 0.288 um the kit's via
# rule gives one V5 bar of the strap's full width at each M5 crossing, as in run 09.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 takes the chip's feed points every 40 um. The kit's width table stops a strap at 0.544 um,
# so each net has a bundle of four straps at each feed column, with VDD centred at x = 5 + 40k
# and VSS at x = 25 + 40k. pdngen drops straps of a net closer than 0.2 um, hence the 0.744 um pitch.
set bundle_pitch 0.744
set core_x [[[ord::get_db_block] getCoreArea] xMin]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {net centre} {VDD 5.0 VSS 25.0} {
    foreach step {-1.5 -0.5 0.5 1.5} {
        set offset [expr {$centre + $step * $bundle_pitch - double($core_x) / $dbu}]
        add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 40 -offset [format %.3f $offset] -nets $net
    }
}

# Core vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen puts M6 to M7 cuts 34 nm apart and the deck wants 45 (V6.S.1-2-3), so set the cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Macro grid
# The SRAM supply pins are M4 stripes under the core's M5 straps, so the macro grid only adds the vias.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
