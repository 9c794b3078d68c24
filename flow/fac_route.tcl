source flow/corners.tcl
source flow/fac/slice.tcl
source flow/fac/clock_report.tcl
source flow/fac/repeaters.tcl
source flow/fac/latest_flop.tcl
set ::clock_tree_built 1
open_stage cts
source flow/fac/clock.tcl

# The repairs from here on keep to the checked limits. Set before placement, this turned the
# placer's repairs to pairs of inverters and saved nothing.
keep_repairs_to_limits
set reports $build/route/reports
file mkdir $reports

# LAYERS
# Signals up to M7, which alone crosses the slices. M8 and M9 belong to the supply grid.
set_routing_layers -signal M2-M7 -clock M4-M7

# CLOCK BRANCHES
source flow/clock_ndr.tcl
space_clock_branches M4:M7 1

# GLOBAL ROUTE
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_stage route
file rename -force $reports/summary.txt $reports/global_before_repair.txt

# CLOCK ARRIVAL ON GLOBAL ROUTES
# The gap between the placement estimate and the global routes is measured at both roots, and
# the trim is run again with the targets moved by it.
set slice_routed [mean_arrival [slice_clock_pins] slow]
set flops_routed [mean_arrival [flop_sample] slow]
estimate_parasitics -placement
set slice_placed [mean_arrival [slice_clock_pins] slow]
set flops_placed [mean_arrival [flop_sample] slow]
puts [format "CLOCK global routes against placement: slice pins %+.1f ps, top flops %+.1f ps" \
    [expr {$slice_routed - $slice_placed}] [expr {$flops_routed - $flops_placed}]]
global_route -start_incremental
trim_clock [expr {$slice_pin_latency - $slice_routed + $slice_placed}] [expr {$flop_latency - $flops_routed + $flops_placed}]
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing

# TIMING ON GLOBAL ROUTES
# No setup repair here: setup and hold are repaired on the extracted wires below. The global
# routes read the top's register tree with about twice the skew that the extracted layout has
# (98 ps against 51 to 57 ps at SS on release 1.4). A setup repair here put 1,919 buffers on
# merge paths of release 1.4, chiefly into the root node, that the routed layout did not
# need. Without it, the repair on the extracted wires of the same placement found 11 endpoints
# under its 5 ps margin and resized 11 cells.
write_db $build/route/${design}_global.odb
report_stage route
file rename -force $reports/summary.txt $reports/global.txt

# Detailed routing starts only with setup within 6% of the period on the placement estimate
# of the trimmed tree and the data wires, since a larger miss is not won back in the routed
# design. The global router itself stops on overflow.
estimate_parasitics -placement
set worst [sta::worst_slack -max]
puts [format "CLOCK setup on the placement estimate after the trim: %.1f ps" $worst]
if {$worst < -0.06 * [get_property [get_clocks clk] period]} {
    error "the placed and trimmed top misses setup by [format %.1f [expr {-$worst}]] ps, so detailed routing is not started"
}

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/drc.rpt

# CLOCK ARRIVAL ON THE ROUTED TREE
# Global routes price the clock nets loosely: they put the slice pins 68 ps and the top flops
# 18 ps over the placement estimate, where extraction found 32 ps over and 1 ps under. So both
# roots are trimmed once more from the extracted arrivals.
write_def $build/route/${design}_trim.def
extract_routed $build/route/${design}_trim.def $build/route/${design}_trim.spef
set slice_extracted [mean_arrival [slice_clock_pins] slow]
set flops_extracted [mean_arrival [flop_sample] slow]
set latest [latest_top_flop]
set pin_extracted [dict create]
foreach pin [slice_clock_pins] { dict set pin_extracted $pin [clock_arrival $pin slow] }
estimate_parasitics -placement
set slice_placed [mean_arrival [slice_clock_pins] slow]
set flops_placed [mean_arrival [flop_sample] slow]
set pin_offsets [dict create]
foreach pin [slice_clock_pins] { dict set pin_offsets $pin [expr {[dict get $pin_extracted $pin] - [clock_arrival $pin slow]}] }
puts [format "CLOCK extracted against placement: slice pins %+.1f ps, top flops %+.1f ps" \
    [expr {$slice_extracted - $slice_placed}] [expr {$flops_extracted - $flops_placed}]]

# LATEST TOP FLOP
# The specification holds every sink to 600 ps of late arrival at SS. The trim sets the top
# flops' mean, and the register tree spreads them around it: over 51 ps on release 1.4, where
# the mean of 522 ps left the latest sink at 595.6 ps in flat timing, but over 72 ps on the
# first release 1.5 top, whose latest sinks, the held entries of a merge node behind their
# clock gate, reached 601.3 ps. The trim moves the whole register tree by the pads at
# its root, so the mean's target comes down by what the latest sink on the extracted tree
# (measured above) lies above 600 ps less a margin for the ECO stage's reroutes.
set insertion_limit 600.0
set insertion_margin 8.0
set flop_lower [expr {max(0.0, $latest - $flops_extracted + $flop_latency - $insertion_limit + $insertion_margin)}]
puts [format "CLOCK latest top flop %.1f ps late at SS with the mean at %.1f ps; the mean's target comes down by %.1f ps" \
    $latest $flops_extracted $flop_lower]
global_route -start_incremental
trim_clock [expr {$slice_pin_latency - $slice_extracted + $slice_placed}] \
    [expr {$flop_latency - $flop_lower - $flops_extracted + $flops_placed}]

# The first routed top had its west slice pins 20 ps behind the east ones, so the two halves
# of the trunk are balanced on the extracted offsets as well.
balance_arms $slice_pin_latency $pin_offsets
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/drc.rpt

# The offsets above were measured before the trim's own reroute. With the clock rule's wide
# wires on the trunk, that reroute left the east slice pins 20 ps later than the balance
# expected (u_slice5 at +25.8 ps of its budget in flat timing), so the arms are balanced once
# more on offsets measured after it.
write_def $build/route/${design}_balance.def
extract_routed $build/route/${design}_balance.def $build/route/${design}_balance.spef
set pin_extracted [dict create]
foreach pin [slice_clock_pins] { dict set pin_extracted $pin [clock_arrival $pin slow] }
puts [format "CLOCK slice pins after the balance, extracted: %s" [join [lmap pin [slice_clock_pins] { format %.1f [dict get $pin_extracted $pin] }]]]
estimate_parasitics -placement
set pin_offsets [dict create]
foreach pin [slice_clock_pins] { dict set pin_offsets $pin [expr {[dict get $pin_extracted $pin] - [clock_arrival $pin slow]}] }
global_route -start_incremental
balance_arms $slice_pin_latency $pin_offsets
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/drc.rpt

# TIMING REPAIR ON THE EXTRACTED WIRES
# The trim moves the slices and the top flops apart by some tens of ps, so setup and hold are
# repaired again, from the extraction, and the changed nets are routed once more.
# The first routed runs left 11 pins over the slew limit on the scan_en tree and on
# rebuffered long wires, 20 to 46 ps over, where the router's own report saw none. Sign-off
# checks slew with scan_en free, where the functional constraints hold it at 0, so the
# electrical repair runs with it free as well, and with a margin of 20% below the limit.
# The planned long wires stay out of it unless their edge is slower than that target, and
# are freed for the hold repair after it. That repair pads only the ends under its margin:
# where it also kept slack in hand at the ends that met it, it put 1,235 buffers on a top of
# release 1.5 for 76 ends under 10 ps (the worst at -3.1 ps), which took the top over its
# cell plan before its ECO stage.
write_def $build/route/${design}_repair.def
extract_routed $build/route/${design}_repair.def $build/route/${design}_repair.spef
set slew_margin 20
unset_case_analysis [get_ports scan_en]
free_kept_nets [expr {(100 - $slew_margin) / 100.0 * 320.0}]
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
repair_failing_setup 5
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
free_kept_nets 0
repair_missed_hold 10
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/drc.rpt

check_antennas -report_file $reports/antenna.txt

# Checkpoint, whose DEF the extraction reads.
save_stage route

# EXTRACTED TIMING
extract_routed $build/route/$design.def $build/route/$design.spef
report_stage route
report_clock_table $reports/clock_latency.txt

# Slew, capacitance and fanout with scan_en free, as sign-off checks them.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_scan_free.txt
set_case_analysis 0 [get_ports scan_en]
