# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails under the rows of both bands, straps on M5 and M6 between them, as in the slices.
# M7 straps run north to south over the slices and reach their M6 pins. M8 and M9 carry
# the supply along and across the strip and are the block's supply pins, where the bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
source flow/fac/straps.tcl
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch \
    -offset $m5_strap_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
# M8 spreads each bump's current along the strip. At a 21.6 um pitch it left 2.3% of drop over
# the slices with the bumps as sources, so it repeats every 10.8 um.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4

# The supply bumps stand in 40 columns across the strip, VDD and VSS alternating down each
# column, and each 16 um pad must land on straps of its own net. So M9 repeats at the bump
# pitch, with three VSS and then three VDD straps under each column's pads. M9 is at most
# 2 um wide, so the straps are 1.7 um wide and 1.05 um apart, and the six span 15.45 um.
set die_width [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set bump_pitch [expr {round($die_width / 40 * 1000) / 1000.0}]
add_pdn_stripe -grid top -layer M9 -nets {VSS VSS VSS VDD VDD VDD} -width 1.7 -spacing 1.05 -pitch $bump_pitch -offset [expr {$bump_pitch / 2 - 7.15}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cut pitches keep the stacked cuts apart by the V6 and V8 spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICE SUPPLY PINS
# Each slice carries its supply as M6 straps across its width, met by the M7 straps above.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells fac_slice -halo 0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
