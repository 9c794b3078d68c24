# Crosstalk trials F and G (runs/crosstalk.rst, Fix at cause): the worst path of each class
# that misses the bound, in the top's own timing, on the trial's routed top. Run in a copy of
# the checkout with the trial patches applied and the top built through its first ECO stage,
# with the variables of that stage (DESIGN=fac BUILD=build/fac FLOW_SDC=constraints/fac_func.sdc
# SLICE_VIEWS=build/fac/views and the flow's hooks). Not part of any release.
source flow/corners.tcl
source flow/fac/slice.tcl
source flow/crosstalk_space.tcl
set ::clock_tree_built 1
read_db $build/eco/fac.odb
source $platform/setRC.tcl
read_sdc $::env(FLOW_SDC)
# The routed extraction with the data nets' coupling counted twice, as the bound counts it.
read_crosstalk_bound probe top $build/eco/fac.spef
set report $build/probe/paths.txt
set fields {slew cap fanout input_pins}
report_checks -path_delay max -to [get_pins {u_epoch.done[0]$_SDFF_PP1_/D}] -fields $fields -digits 1 -format full_clock_expanded > $report
report_checks -path_delay max -to [get_pins {u_hash_a.hash[6]$_DFF_P_/D}] -fields $fields -digits 1 >> $report
report_checks -path_delay max -to [get_pins {u_merge.u_node_0_7.g_entry[1].held[168]$_DFF_P_/D}] -fields $fields -digits 1 >> $report
