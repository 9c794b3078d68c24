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

# TRIALS
# Runs a script on the design and takes every change of it back, wires and all.
proc with_trial {body} {
    begin_trial
    set status [catch {uplevel 1 $body} result]
    end_trial -undo
    if {$status} { error $result }
    return $result
}

# Setup repair that changes only the cells of the failing paths. Left to itself, the router's
# repair sizes and buffers the whole design before detailed routing: on global routes of the
# top, 17 endpoints that missed by at most 19 ps took 555 buffers, where this took 120 sized
# cells and no buffer.
proc repair_failing_setup {margin} {
    repair_timing -setup -setup_margin $margin -few_cells
}

# Setup repair of the failing paths by sizing alone, with the clock tree left as it is. At
# the crosstalk bound, where the coupling counts twice, many nets break their slew and load
# limits, and the repair's finish buffered them: in the top's ECO stage of release 1.5 it put
# 1,128 buffers in after 25 sized cells had taken the worst path from -94.7 to -43.3 ps, and
# left the misses' total worse (-2,653 against -624 ps). Without buffers the same repair sized
# 44 cells and took the worst path to -31.2 ps.
proc size_failing_paths {margin} {
    repair_timing -setup -setup_margin $margin -few_cells -skip_last_gasp -skip_buffering
}

# Hold repair that pads only the ends that miss the margin. Left to itself, the router's repair
# also keeps slack in hand at the ends that meet it: at the crosstalk bound of the top's ECO
# stage, 3 ends under 5 ps took 319 buffers and 17 resized cells.
proc repair_missed_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Repairs keep to the limits that sign-off checks. The router's repairs also include crosstalk
# repair (inputs of blocks, wires over the slices), which no limit of the project asks for and
# no sign-off check analyzes. On the global routes of the top it put in 1,348 buffers after
# the late endpoints had met. The setting is kept in the database for the later stages.
proc keep_repairs_to_limits {} {
    set_signoff_parts -noise_cures 0
}

# TIMING VIEWS
# The router times the inputs of a gate that carry one signal as switching together, which
# sign-off's timer does not. A model written so read 14 ps more hold at exp_ready than flat
# timing at SS, so the top's view times those inputs one by one.
proc time_inputs_as_signoff {} {
    set_joint_inputs 0
}
