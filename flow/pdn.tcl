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

# M5 every 5.4 um feeds the rails and crosses the M4 supply stripes of every SRAM.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 every 10.8 um spreads the current east-west. At 0.288 um a strap drops about 3.5 mV over
# the 20 um to the nearest M7 strap of its net, and the grid keeps 7% of the M6 tracks.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# M7 takes the chip's feed points every 40 um, one VDD and one VSS strap each 40 um, 20 um apart.
# At 0.544 um (0.74 ohm/um) and 2 mA a feed point at 65 mW, a strap drops about 7 mV between
# feed points, and the grid keeps 3% of the M7 tracks. With M6, M5 and the vias the estimate
# stays near 12 mV of the 18.9 mV allowed.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 19.456 -pitch 40 -offset 20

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
