source flow/corners.tcl
open_stage place

# CLOCK TREE
source flow/$design/clock.tcl

# PORT BUDGETS ON THE TREE
# Read again with the tree built, the constraints count the port delays from the registers'
# mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# SCAN ORDER
# Each chain is ordered again by leaf of the tree, between the same ports.
source flow/scan_order.tcl
set chains {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
    lappend chains [list scan_in\[$chain\] scan_out\[$chain\]]
}
order_scan_chains $chains fast
estimate_parasitics -placement

# TIMING REPAIR
# Setup and hold at SS and FF together. The hold margin covers the few ps that flat timing
# across both levels reads worse than the slice alone. The ex_valid path has no room for a
# hold buffer, which cost it 27 ps at SS where the estimate read its hold under the margin.
# Its early register leaves it about 14 ps of routed hold at FF, so hold repair leaves it alone.
source flow/$design/export_valid.tcl
repair_timing -setup -setup_margin 10

# AREA RECOVERY
# Paths with over 30 ps of setup slack give it back for area and power, except those between
# the ports and their registers, whose slack the top's paths through the slice need. On the
# slice of release 1.4 the routed core held 54.13% in cells, against 53.5% to 54.0%; with this
# step the route stage's repair on the global routes starts from smaller cells and ends 31 um2
# lower. Taken over the port paths too, it gave ex_sweep_done's long wire a BUFx2 in place of
# a BUFx3 and the port 27 ps more clock-to-output, and saved no more area.
source flow/port_paths.tcl
set port_cells [port_path_cells]
puts "PORT PATHS [llength $port_cells] cells kept out of the recovery"
set_dont_touch $port_cells
repair_timing -recover_power 100 -setup_margin 30
unset_dont_touch $port_cells
set_dont_touch [export_valid_nets]
repair_timing -hold -hold_margin 10
unset_dont_touch [export_valid_nets]
detailed_placement

# CLOCK ARRIVAL
# The repair resizes registers and moves cells, which moves the tree's arrivals a little. The
# design's clock script sets the mean arrival again at the root.
trim_clock_root
global_connect

save_stage cts

estimate_parasitics -placement
report_stage cts
