source flow/corners.tcl
source flow/fac/slice.tcl
source flow/fac/repeaters.tcl
open_stage place

# CLOCK TREE
source flow/fac/clock_report.tcl
source flow/fac/clock.tcl
source flow/fac/clock_tree.tcl

# PORT BUDGETS ON THE TREE
# Read again with the tree built, the constraints count the port delays from the registers'
# mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# SCAN ORDER
# Each chain is ordered again by leaf of the tree, from its scan pin to the gate ahead of its
# slice chain.
source flow/scan_order.tcl
set chains {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
    lappend chains [list scan_in\[$chain\] u_slice[expr {$chain / 2}]/scan_in\[[expr {$chain % 2}]\]]
}

# The order moves scan inputs off the nets that placement keeps from the repairs.
set kept [kept_nets]
foreach net $kept { $net setDoNotTouch 0 }
order_scan_chains $chains fast
foreach net $kept { $net setDoNotTouch 1 }
estimate_parasitics -placement

# TIMING REPAIR
# Setup and hold at SS and FF together. The hold margin covers the few ps that flat timing
# across both levels reads worse than the top alone.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement

# CLOCK ARRIVAL
# Resized registers and moved cells shift the arrivals a little, so both roots are trimmed again.
trim_clock [expr {$slice_pin_latency - $trunk_allowance}] [expr {$flop_latency - $tree_allowance}]
global_connect

save_stage cts

estimate_parasitics -placement
report_stage cts
report_clock_table $build/cts/reports/clock_latency.txt
