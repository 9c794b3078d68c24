# CLOCK ROUTES HELD THROUGH AN ECO
# An ECO's incremental detailed routes may move wires that are already sound to make way for
# new ones, clock nets among them. On the first top of release 1.5 the ECO stage's thirteen
# reroutes moved sixteen clock nets down onto M2 and M3 by 5 to 36 um each: the branch into
# the merge root's leaf buffer gained 34.5 ps at FF, the top flops' skew rose from 69.2 to
# 93.9 ps at SS, and hold at FF failed by 5.4 ps. So before its first reroute, the stage asks
# the routers to keep each clock net on the layers and within the length that it has.
source flow/clock_ndr.tcl

# Wire length of a net on each routing layer, in um, from its routed shapes.
proc net_layer_lengths {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $lengths }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set it [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $it begin $wire
    while {[$it next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        set width [expr {min([$shape getDX], [$shape getDY])}]
        set length [expr {double(max([$shape getDX], [$shape getDY]) - $width) / $dbu}]
        if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
        dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
    }
    return $lengths
}

proc clock_tree_nets {} {
    lassign [clock_branch_nets] branches leaves
    return [concat $branches $leaves]
}

# Each clock net keeps to the layers that carry its wire (a layer counts from 2 um or 5% of
# the net's length, so that ways into pins set no bound) and to 5% and 2 um over its length.
# Such nets are routed first and give way last. The table of the routes as they stand goes to
# FILE, for report_clock_routes.
proc hold_clock_routes {file} {
    set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
    set out [open $file w]
    set held 0
    foreach net [clock_tree_nets] {
        set lengths [net_layer_lengths $net]
        set total 0.0
        dict for {layer length} $lengths { set total [expr {$total + $length}] }
        if {$total == 0.0} continue
        set low ""
        set high ""
        foreach layer $layers {
            if {![dict exists $lengths $layer] || $layer eq "M1"} continue
            set length [dict get $lengths $layer]
            if {$low eq "" && $length >= max(2.0, 0.05 * $total)} { set low $layer }
            if {$length >= 0.5} { set high $layer }
        }
        if {$low eq "" || $high eq ""} continue
        set name [$net getName]
        set_net_routing -layers $low-$high -max_length [format %.1f [expr {1.05 * $total + 2.0}]] $name
        puts $out [list $name $total $lengths]
        incr held
    }
    close $out
    puts "CLOCK routes held: $held nets on their layers and within 5% of their length"
}

# Clock nets whose wire on M2 and M3 grew by over 5 um, or whose length grew by over 5%, since
# hold_clock_routes wrote FILE.
proc report_clock_routes {file report} {
    set block [ord::get_db_block]
    set in [open $file]
    set moved 0
    set grown 0
    set low_total 0.0
    set read 0
    set out [open $report w]
    while {[gets $in line] >= 0} {
        lassign $line name total before
        incr read
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "clock net $name of $file not in the design" }
        set after [net_layer_lengths $net]
        set now 0.0
        dict for {layer length} $after { set now [expr {$now + $length}] }
        set low 0.0
        foreach layer {M2 M3} {
            if {[dict exists $after $layer]} { set low [expr {$low + [dict get $after $layer]}] }
            if {[dict exists $before $layer]} { set low [expr {$low - [dict get $before $layer]}] }
        }
        set low_total [expr {$low_total + $low}]
        if {$low > 5.0 || $now > 1.05 * $total + 2.0} {
            puts $out [format "%s length %.1f -> %.1f um, M2 and M3 %+.1f um" $name $total $now $low]
            if {$low > 5.0} { incr moved }
            if {$now > 1.05 * $total + 2.0} { incr grown }
        }
    }
    close $in
    close $out
    if {!$read} { error "no clock routes in $file" }
    puts [format "CLOCK routes: %d nets moved onto M2 and M3 by over 5 um, %d over 5%% longer, M2 and M3 %+.1f um in all" \
        $moved $grown $low_total]
    return [list $moved $grown]
}
