# Router commands with options of its own. The flow scripts call these procs and otherwise
# keep to OpenROAD's commands, so that another router needs only a new copy of this file.

# REPAIR
# repair_design that also buffers nets held constant by case analysis, such as scan_en,
# which still needs its tree for shift.
proc repair_design_with_constants {} {
    repair_design -case_ports
}

# Area that timing repair may spend for each ps of slack gained.
proc set_repair_area_weight {area_per_ps} {
    set_opt_config -area_per_period $area_per_ps
}

# CLOCK TREE
# The tree builder bounds skew and slew at the leaves, so that it does not spend skew on timing.
proc build_clock_tree {root_cell cells max_skew max_slew} {
    clock_tree_synthesis -root_buf $root_cell -buf_list $cells -max_skew $max_skew -max_slew $max_slew
}
