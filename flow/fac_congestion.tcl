source flow/load.tcl
source flow/fac/slice.tcl
open_stage place
set reports $build/congestion
file mkdir $reports

# TRIAL GLOBAL ROUTE
# The placed top is routed globally on the layers of the routed design, to judge the
# floorplan before the clock tree. Overflow is accepted here so that the report shows
# where it lies.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/setup.txt
set summary [open $reports/summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
close $summary
