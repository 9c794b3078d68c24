# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SLICE GRID
# Rails on M1 and M2 under the rows, straps on M5 and M6 over the whole slice, memories
# included. The M6 straps are the slice's supply pins, to which the top drops from M7.
# The M5 pitch is set by the drop along the rails, which stays near half of the slice's
# 1% share at the M5 pitch of 4.32 um and came close to the full share at 6.48 um.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.216 -spacing 0.264 -pitch 4.32 -offset 1.62
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.352 -pitch 6.48 -offset 1.62
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# MEMORY SUPPLY PINS
# The memories carry their supplies as M4 bars across the whole macro, and the M5 straps
# above reach them through these vias. The M5 pitch puts at least one VDD and one VSS strap
# over every counter memory, which is 8.36 um wide.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo 2.16
add_pdn_connect -grid memories -layers {M4 M5}
