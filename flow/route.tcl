source flow/corners.tcl
source flow/crosstalk_space.tcl
source flow/crosstalk_drive.tcl
source flow/faster_cells.tcl
set ::clock_tree_built 1
open_stage cts
set_wire_rc -clock -layer M5
set reports $build/route/reports
file mkdir $reports

# LAYERS
# The slice routes on M2 to M6, clocks on M4 to M6. M7 and above belong to the top.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# CLOCK BRANCHES
source flow/clock_ndr.tcl
space_clock_branches M4:M6 1

# GLOBAL ROUTE
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_stage route
file rename -force $reports/summary.txt $reports/global_before_repair.txt

# TIMING REPAIR ON GLOBAL ROUTES
# Setup and hold again, on wires that now have their layers and detours. The routes of the
# nets that change are updated at the end.
global_route -start_incremental
repair_timing -setup -setup_margin 5
source flow/$design/export_valid.tcl
set_dont_touch [export_valid_nets]
repair_timing -hold -hold_margin 10
unset_dont_touch [export_valid_nets]
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing

write_db $build/route/${design}_global.odb
report_stage route
file rename -force $reports/summary.txt $reports/global.txt

# Detailed routing starts only with setup within 3% of the period, since a larger miss is not
# won back in the routed design. The global router itself stops on overflow.
set worst [sta::worst_slack -max]
if {$worst < -0.03 * [get_property [get_clocks clk] period]} {
    error "global route misses setup by [format %.1f [expr {-$worst}]] ps, so detailed routing is not started"
}

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $reports/drc.rpt

# CLOCK ARRIVAL ON THE ROUTED TREE
# Estimates of the clock wires are off by 10 to 25 ps either way, so the design's clock script
# sets the flops' mean arrival again at the root from the extracted wires. The root's nets are
# then routed again.
write_def $build/route/${design}_trim.def
extract_routed $build/route/${design}_trim.def $build/route/${design}_trim.spef
set clock_step trim
global_route -start_incremental
source flow/$design/clock.tcl
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $reports/drc.rpt

# CROSSTALK
# The nets of the slice's paths that miss the crosstalk bound (setup at SS with the data nets'
# coupling counted twice, as make crosstalk-bound counts it) get double spacing and are
# routed again in place (flow/crosstalk_space.tcl). The reroute moves the spaced nets'
# neighbours too, and in release 1.3 it left two paths of each slice 1.9 ps below the flat
# bound, so the cells of the paths still within 10 ps of it then take SLVT in place.
write_def $build/route/${design}_space.def
extract_routed $build/route/${design}_space.def $build/route/${design}_space.spef
space_crosstalk_misses route slice $build/route/${design}_space.spef M6
write_def $build/route/${design}_vt.def
extract_routed $build/route/${design}_vt.def $build/route/${design}_vt.spef
speed_crosstalk_misses route slice $build/route/${design}_vt.spef
check_antennas -report_file $reports/antenna.txt

# Checkpoint, whose DEF the extraction reads.
save_stage route

# EXTRACTED TIMING
extract_routed $build/route/$design.def $build/route/$design.spef
report_stage route
