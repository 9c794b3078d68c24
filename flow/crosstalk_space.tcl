# CROSSTALK BOUND IN THE FLOW
# make crosstalk-bound times setup at SS with the coupling of the data nets counted twice and
# that of the clock nets once. The flow reads the same parasitics at SS, made from the
# extraction of the routed design, and mends the paths that miss there: first with double
# spacing on their nets that carry at least 3 fF of coupling, then with stronger drivers on
# what spacing leaves. Spacing removes most of a wire's coupling, where a stronger driver only
# charges it faster.
proc read_crosstalk_bound {stage level spef} {
    global build
    set dir $build/$stage/crosstalk
    file mkdir $dir

    # Clock nets, by their drivers in the clock network.
    set file [open $dir/clock_nets.txt w]
    foreach net [get_nets *] {
        set name [get_full_name $net]
        set clock [expr {$name eq "clk"}]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {[sta::is_clock $pin]} { set clock 1 }
        }
        if {$clock} { puts $file "$level [string map {\\ {}} $name]" }
    }
    close $file

    exec python3 scripts/crosstalk_spef.py $spef $dir/late.spef --data 2 --clock 1 \
        --clock-nets $dir/clock_nets.txt --level $level --table $dir/nets.txt
    read_spef -corner slow $dir/late.spef
    set coupling [dict create]
    set table [open $dir/nets.txt]
    while {[gets $table line] >= 0} {
        dict set coupling [lindex $line 0] [lindex $line 3]
    }
    close $table
    return $coupling
}

proc space_crosstalk_misses {stage level spef top_layer {factor 2}} {
    global build
    set coupling [read_crosstalk_bound $stage $level $spef]
    set chosen [dict create]
    set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            set name [string map {\\ {}} [get_full_name $net]]
            if {[dict exists $coupling $name] && [dict get $coupling $name] >= 3.0} {
                dict set chosen $name [dict get $coupling $name]
            }
        }
    }
    set total 0.0
    dict for {name value} $chosen { set total [expr {$total + $value}] }
    set file [open $build/$stage/crosstalk/[file rootname [file tail $spef]]_nets.txt w]
    dict for {name value} $chosen { puts $file "$name $value" }
    close $file
    puts [format "CROSSTALK bound misses %d endpoints, worst %.1f ps: %d nets spaced %dx, %.1f fF of coupling" \
        [llength $paths] [sta::worst_slack -max -scene slow] [dict size $chosen] $factor $total]
    if {![dict size $chosen]} return

    set block [ord::get_db_block]
    set rule crosstalk_space$factor
    if {[$block findNonDefaultRule $rule] eq "NULL"} {
        create_ndr -name $rule -spacing "M2:$top_layer *$factor"
    }
    global_route -start_incremental
    dict for {name value} $chosen {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "spaced net $name not found" }
        assign_ndr -ndr $rule -net $name
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_connect
    global_route -end_incremental -congestion_report_file $build/$stage/reports/congestion.rpt
    detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $build/$stage/reports/drc.rpt
}

proc size_crosstalk_misses {stage level spef top_layer} {
    global build
    read_crosstalk_bound $stage $level $spef
    puts [format "CROSSTALK bound before sizing: %.1f ps" [sta::worst_slack -max -scene slow]]
    if {[sta::worst_slack -max -scene slow] >= 0} return
    # The misses left are few, so repair may spend ten times the place stage's area on each
    # ps: with that stage's weight it sized 29 cells and stopped 18.7 ps short. It changes the
    # cells of the failing paths alone, since a free repair once met a last 0.6 ps at a slice
    # pin with 1,605 buffers across the top. It sizes alone and leaves the clock tree as it is
    # (tools/flow_hooks.tcl); the drivers and the SLVT step take what is left.
    global_route -start_incremental
    set_repair_area_weight 100
    size_failing_paths 0
    set_repair_area_weight 10
    puts [format "CROSSTALK bound after sizing, on estimated wires: %.1f ps" [sta::worst_slack -max -scene slow]]
    detailed_placement
    global_connect
    global_route -end_incremental -congestion_report_file $build/$stage/reports/congestion.rpt
    detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $build/$stage/reports/drc.rpt
}
