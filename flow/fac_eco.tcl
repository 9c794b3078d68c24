source flow/corners.tcl
source flow/fac/slice.tcl
source flow/fac/clock_report.tcl
source flow/crosstalk_space.tcl
source flow/crosstalk_drive.tcl
source flow/faster_cells.tcl
source flow/fac/repeaters.tcl
source flow/clock_routes.tcl
source flow/fac/latest_flop.tcl
set ::clock_tree_built 1
set reports $build/eco/reports
file mkdir $reports

# ECO ON THE ROUTED TOP
# The route stage judges its last repair on the extraction of the design before that repair,
# and reads its constraints before any extraction. The port budgets count from the register
# nearest the mean clock arrival, so the flow chose that register on placement wires while
# sign-off chose it on the extracted ones. At 9f7ceb3 the route stage read +4.6 ps of setup at
# SS where sign-off read -2.1 ps, on two endpoints behind exp_ready. This stage reads the
# routed database with its extraction first and the constraints after it, so that it times
# the ports as sign-off does, and mends what is left with sized or added cells, routed once
# more in place.
read_db $build/route/$design.odb
source $platform/setRC.tcl
read_spef $build/route/$design.spef
read_sdc $::env(FLOW_SDC)
report_stage eco
file rename -force $reports/summary.txt $reports/before.txt
file rename -force $reports/setup.txt $reports/setup_before.txt
file rename -force $reports/hold.txt $reports/hold_before.txt
hold_clock_routes $build/eco/clock_routes.txt

# REPAIR
# Setup with a margin for the extraction of the patched wires, then hold with the margin of
# the route stage, since a setup fix can take hold slack away. The hold repair pads endpoints
# that already meet their margin, so it runs only where one is missed.
set setup_margin 5
set hold_margin 5
global_route -start_incremental
if {[sta::worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}
if {[sta::worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/drc.rpt

# CROSSTALK
# Each step reads the routed extraction at SS with the data nets' coupling counted twice, as
# make crosstalk-bound does (flow/crosstalk_space.tcl, flow/crosstalk_drive.tcl). A round of
# spacing moves wires beside the spaced nets, so further rounds follow on the new extraction,
# the last with triple spacing. Sizing, a strong buffer beside each weak driver of a coupled
# net, and SLVT cells in place on the paths still within 10 ps take what is left. The slices
# are timed with their view at the same bound, which counts their own data nets' coupling
# twice as the flat check does. Their nominal view had kept it once: on release 1.4 this stage
# read +11.2 ps at the bound where flat timing read -24.6 ps, on ex_sweep_done of slice 7
# into the epoch timer, whose clock-to-output the bound view puts 36 to 51 ps later.
read_corner_liberty slow $slice_views/fac_slice_SS_bound.lib
foreach {round factor} {1 2 2 2 3 3} {
    write_def $build/eco/${design}_space$round.def
    extract_routed $build/eco/${design}_space$round.def $build/eco/${design}_space$round.spef
    space_crosstalk_misses eco top $build/eco/${design}_space$round.spef M7 $factor
}
write_def $build/eco/${design}_size.def
extract_routed $build/eco/${design}_size.def $build/eco/${design}_size.spef
size_crosstalk_misses eco top $build/eco/${design}_size.spef M7
write_def $build/eco/${design}_drive.def
extract_routed $build/eco/${design}_drive.def $build/eco/${design}_drive.spef
drive_crosstalk_misses eco top $build/eco/${design}_drive.spef M7

# SCAN ENABLE SLEW
# The spacing rounds route the neighbours of the spaced nets again. On the first build of
# release 1.3 that made the scan_en leaf wires longer: the path from one leaf buffer to the
# SE pin with the slowest edge went from 627 to 969 ohm, and sign-off found 201 SE pins over
# the slew limit at SS (388 ps against 320; 184 ps after the route stage). As in the route
# stage, the electrical repair therefore runs once more with scan_en free and a margin of
# 20%, on the routed extraction at nominal coupling, and the changed nets are routed in place.
write_def $build/eco/${design}_slew.def
extract_routed $build/eco/${design}_slew.def $build/eco/${design}_slew.spef
read_spef -corner slow $build/eco/${design}_slew.spef
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -violators > $reports/electrical_before_slew_repair.txt
global_route -start_incremental
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/drc.rpt
write_def $build/eco/${design}_vt.def
extract_routed $build/eco/${design}_vt.def $build/eco/${design}_vt.spef
speed_crosstalk_misses eco top $build/eco/${design}_vt.spef

# HOLD AT THE BOUND
# The earlier hold repairs judge hold with the coupling at nominal, which the bound takes away:
# 4 to 5 ps for each fF on paths from an SDFHx1 through an INVx1, and 11 ps on a scan hop
# beside a merge wire. The bound's sets are still loaded, so the stage's hold margin is kept
# at the bound here, with setup at the bound guarding the buffers. The output ports stay out:
# their hold here counts from the port budgets, about 16 ps below flat timing on exp_data,
# and padding them took 708 buffers in trial E.
set_false_path -hold -to [all_outputs]
if {[sta::worst_slack -min -scene fast] < $hold_margin} {
    global_route -start_incremental
    repair_missed_hold $hold_margin
    detailed_placement
    global_connect
    global_route -end_incremental -congestion_report_file $reports/congestion.rpt
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/drc.rpt

    # The buffers' routes move wires beside them, which took one hash path from +10.9 to
    # +5.0 ps of setup on the bound, so the SLVT step looks again at the new extraction.
    write_def $build/eco/${design}_hold.def
    extract_routed $build/eco/${design}_hold.def $build/eco/${design}_hold.spef
    speed_crosstalk_misses eco top $build/eco/${design}_hold.spef 10.0 20.0 4 faster_hold.txt
}
puts [format "CROSSTALK bound after the hold repair: hold at FF %.1f ps, setup at SS %.1f ps" \
    [sta::worst_slack -min -scene fast] [sta::worst_slack -max -scene slow]]
unset_path_exceptions -hold -to [all_outputs]
read_corner_liberty slow $slice_views/fac_slice_SS.lib

# LAST SLEW REPAIR
# The SLVT step and the hold repair at the bound route nets again after the slew repair above.
# On the top of release 1.3 that left a planned long wire (repeater_336 to _23849_, 168 um)
# at 375 ps on two pins at SS, and such wires are kept from the repairs. So the slew is read
# once more on the nominal extraction with scan_en free, and if a pin is over the limit, the
# kept wires over 80% of it are freed and the repair runs again with a margin of 20%.
write_def $build/eco/${design}_last.def
extract_routed $build/eco/${design}_last.def $build/eco/${design}_last.spef
read_spef -corner slow $build/eco/${design}_last.spef
read_spef -corner fast $build/eco/${design}_last.spef
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -violators > $reports/electrical_before_last_repair.txt
set rerouted 0
if {[sta::max_slew_violation_count] > 0} {
    free_kept_nets [expr {0.8 * 320.0}]
    global_route -start_incremental
    repair_design -slew_margin 20
    detailed_placement
    global_connect
    global_route -end_incremental -congestion_report_file $reports/congestion.rpt
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/drc.rpt
    set rerouted 1
}
set_case_analysis 0 [get_ports scan_en]

# LAST HOLD CHECK
# The hold repair at the bound comes before the last slew repair, whose reroute can move clock
# wires that report_clock_routes then lists. On the first top of release 1.5 that reroute
# moved the merge root's branch by another 18 um of M2 and M3, and hold at FF on the nominal
# extraction ended at -5.4 ps, which no later step of the stage judged. So hold is read once
# more on the extraction of the routed design, and the ends that miss are padded and routed in
# place. The output ports stay out, as above.
if {$rerouted} {
    write_def $build/eco/${design}_check.def
    extract_routed $build/eco/${design}_check.def $build/eco/${design}_check.spef
    read_spef -corner slow $build/eco/${design}_check.spef
    read_spef -corner fast $build/eco/${design}_check.spef
}

# LATEST TOP FLOP
# The route stage trims the register tree so that its latest flop lies 8 ps under the
# specification's 600 ps, but this stage's reroutes can still lengthen a clock net: on the
# top of 31b822c one of the tree's third level grew by 6.9 um, and the top flops' mean and
# latest came 4.5 and 7.0 ps later than at the route stage. So the pads at the tree's root
# take faster flavours here while the latest lies above 597 ps, before hold is read again.
speed_tree_pads 597.0
set_false_path -hold -to [all_outputs]
set hold [sta::worst_slack -min -scene fast]
puts [format "HOLD at FF on the routed extraction before the checkpoint: %.1f ps" $hold]
if {$hold < 0} {
    global_route -start_incremental
    repair_missed_hold $hold_margin
    detailed_placement
    global_connect
    global_route -end_incremental -congestion_report_file $reports/congestion.rpt
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/drc.rpt
}
unset_path_exceptions -hold -to [all_outputs]
check_antennas -report_file $reports/antenna.txt

# Checkpoint, whose DEF the extraction reads.
save_stage eco

# EXTRACTED TIMING
extract_routed $build/eco/$design.def $build/eco/$design.spef
report_stage eco
report_clock_table $reports/clock_latency.txt
report_clock_routes $build/eco/clock_routes.txt $reports/clock_routes.txt

# Slew, capacitance and fanout with scan_en free, as sign-off checks them.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_scan_free.txt
set_case_analysis 0 [get_ports scan_en]
