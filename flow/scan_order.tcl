proc scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }

# Buffers and inverters between a QN and the next SI, as placement and its repairs leave
# them. The repairs also use the kit's clock inverters on data nets.
proc scan_repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# Places in microns.
proc box_middle {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc inst_xy {inst} { box_middle [$inst getBBox] }

proc pin_xy {pin} {
    if {[string match *dbBTerm* $pin]} { return [box_middle [$pin getBBox]] }
    inst_xy [$pin getInst]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# CHAIN WALK
# The SI pin that a net reaches directly or through repeaters, or "" at the end of a chain.
proc next_scan_input {net {depth 0}} {
    if {$net eq "NULL" || $depth > 40} { return "" }
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "SI" && [scan_flop [$pin getInst]]} { return $pin }
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || ![scan_repeater $inst]} continue
        set found [next_scan_input [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        if {$found ne ""} { return $found }
    }
    return ""
}

# The scan flop that drives a net directly or through repeaters, or "".
proc driving_flop {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[scan_flop $inst]} { return $inst }
        if {![scan_repeater $inst]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# The pin from which the chain goes on to its end: the port, or the gate ahead of a slice. The
# walk goes back from the end through any cell, up to the last flop's QN. Where the way back
# meets a net that also feeds other logic, such as a repair buffer shared with the flop's
# functional loads, it stops at the pin on that net, because only that pin may be moved.
proc chain_tail {pin net {depth 0}} {
    if {$net eq "NULL" || $depth > 8} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[scan_flop $inst]} { return $pin }
    set shared [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2}]
    if {$shared && [driving_flop $net] ne ""} { return $pin }
    foreach input [$inst getITerms] {
        if {![$input isInputSignal]} continue
        set found [chain_tail $input [$input getNet] [expr {$depth + 1}]]
        if {$found ne ""} { return $found }
    }
    return ""
}

proc end_pin {name} {
    set block [ord::get_db_block]
    if {[string first / $name] < 0} { return [$block findBTerm $name] }
    [$block findInst [file dirname $name]] findITerm [file tail $name]
}

# A chain from its head port to its end: the net at the first SI, the flops in order, and
# the pin that takes the last QN.
proc scan_chain {head end} {
    set net [[end_pin $head] getNet]
    set first [next_scan_input $net]
    if {$first eq ""} { error "scan chain from $head reaches no scan flop" }
    set head_net [$first getNet]
    set flops {}
    set input $first
    while {$input ne ""} {
        set flop [$input getInst]
        if {$flop in $flops} { error "scan chain from $head closes on itself at [$flop getName]" }
        lappend flops $flop
        set input [next_scan_input [[$flop findITerm QN] getNet]]
    }
    set end_object [end_pin $end]
    set tail [chain_tail $end_object [$end_object getNet]]
    if {$tail eq "" || [driving_flop [$tail getNet]] ne [lindex $flops end]} {
        error "scan chain from $head does not end at $end"
    }
    list $head_net $flops $tail
}

# ORDER
# Flops of one leaf stay together. Between leaves, a chain that goes on into a later-clocked
# leaf meets the skew of the two leaves in its bare QN to SI path, while one that goes on into
# an earlier-clocked leaf gains it. So each step costs its distance and a price for every ps
# by which the next leaf is clocked later. The leaves are visited cheapest first from the
# head, and the tour is improved by reversing stretches of it while that gains (2-opt), with
# both ends held. Within a leaf the flops follow by nearest neighbour from where the chain
# enters. An item is {payload place} with the leaf's clock arrival as a third element.
set scan_skew_price 20.0 ;# um of chain per ps

proc step_cost {from to} {
    global scan_skew_price
    set cost [distance [lindex $from 1] [lindex $to 1]]
    if {[llength $from] > 2 && [llength $to] > 2} {
        set later [expr {[lindex $to 2] - [lindex $from 2]}]
        if {$later > 0} { set cost [expr {$cost + $scan_skew_price * $later}] }
    }
    return $cost
}

proc cheapest_first {items here} {
    set order {}
    while {[llength $items]} {
        set best 0
        set best_cost [step_cost $here [lindex $items 0]]
        for {set index 1} {$index < [llength $items]} {incr index} {
            set cost [step_cost $here [lindex $items $index]]
            if {$cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
        }
        set here [lindex $items $best]
        lappend order $here
        set items [lreplace $items $best $best]
    }
    return $order
}

# The costs of the tour's steps summed from its start, forward and backward, so that a
# reversal is priced without walking the stretch again.
proc step_sums {points} {
    set forward {0}
    set backward {0}
    for {set index 0} {$index < [llength $points] - 1} {incr index} {
        set here [lindex $points $index]
        set next [lindex $points $index+1]
        lappend forward [expr {[lindex $forward end] + [step_cost $here $next]}]
        lappend backward [expr {[lindex $backward end] + [step_cost $next $here]}]
    }
    list $forward $backward
}

proc improve_tour {points} {
    set count [llength $points]
    for {set pass 0} {$pass < 20} {incr pass} {
        set gained 0
        lassign [step_sums $points] forward backward
        for {set first 1} {$first < $count - 2} {incr first} {
            for {set last [expr {$first + 1}]} {$last < $count - 1} {incr last} {
                set before [lindex $points $first-1]
                set head [lindex $points $first]
                set tail [lindex $points $last]
                set after [lindex $points $last+1]
                set change [expr {[step_cost $before $tail] + [step_cost $head $after]
                    - [step_cost $before $head] - [step_cost $tail $after]
                    + [lindex $backward $last] - [lindex $backward $first]
                    - [lindex $forward $last] + [lindex $forward $first]}]
                if {$change < -0.01} {
                    set points [concat [lrange $points 0 $first-1] [lreverse [lrange $points $first $last]] [lrange $points $last+1 end]]
                    lassign [step_sums $points] forward backward
                    set gained 1
                }
            }
        }
        if {!$gained} break
    }
    return $points
}

proc order_by_leaf {flops start end arrivals} {
    set leaves {}
    foreach flop $flops {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $flop [inst_xy $flop]]
    }
    set clusters {}
    dict for {leaf members} $leaves {
        set xs [lmap member $members { lindex $member 1 0 }]
        set ys [lmap member $members { lindex $member 1 1 }]
        set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        lappend clusters [list $members $middle [dict get $arrivals $leaf]]
    }
    set tour [improve_tour [concat [list [list {} $start]] [cheapest_first $clusters [list {} $start]] [list [list {} $end]]]]

    set order {}
    set here [list {} $start]
    foreach cluster [lrange $tour 1 end-1] {
        foreach member [cheapest_first [lindex $cluster 0] $here] {
            lappend order [lindex $member 0]
            set here $member
        }
    }
    return $order
}

# Leaves crossed along a chain.
proc leaf_changes {flops} {
    set changes 0
    set previous ""
    foreach flop $flops {
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} { incr changes }
        set previous $leaf
    }
    return $changes
}

proc chain_length {start flops end} {
    set total 0
    set here $start
    foreach flop $flops {
        set next [inst_xy $flop]
        set total [expr {$total + [distance $here $next]}]
        set here $next
    }
    expr {$total + [distance $here $end]}
}

# STITCH
# Each SI moves to the QN net of its new neighbour. Repeaters that fed only an old SI are
# left without loads, and once every chain is stitched they are removed, back to the QN that
# drove them.
proc remove_idle_repeaters {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} { incr loads }
        }
        if {$loads} return
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![scan_repeater [$driver getInst]]} return
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# Nets are kept by name, since a removal can take a net that another pin left as well.
proc move_pin {pin net} {
    set old [$pin getNet]
    if {$old eq $net} { return "" }
    $pin disconnect
    $pin connect $net
    return [$old getName]
}

proc stitch_chain {head_net flops tail} {
    set released {}
    set previous $head_net
    foreach flop $flops {
        lappend released [move_pin [$flop findITerm SI] $previous]
        set previous [[$flop findITerm QN] getNet]
    }
    lappend released [move_pin $tail $previous]
    lsearch -all -inline -not $released ""
}

# CHAINS AFTER THE TREE
# The first stitch, by location, knows no tree, and most neighbours in a chain hang on
# different leaves. A bare QN to SI path between two leaves can miss hold at FF on their skew,
# while between flops of one leaf it meets hold with some 25 ps to spare. Chains are given
# head and end, west to east, as the first stitch laid them out. The flops of all chains are
# shared out again by leaf, in the order of each leaf's middle from west to east, and each
# chain keeps its own count. Only a leaf at a boundary between two chains is split. Each
# chain is then ordered by leaf from its head to its end.
proc order_scan_chains {ends corner} {
    set chains {}
    set pool {}
    foreach pair $ends {
        lassign $pair head end
        lassign [scan_chain $head $end] head_net flops tail
        set driver [$head_net getFirstOutput]
        set start [expr {$driver eq "NULL" ? [pin_xy [end_pin $head]] : [inst_xy [$driver getInst]]}]
        lappend chains [list $head $head_net $tail $start [pin_xy $tail] [llength $flops] [leaf_changes $flops] \
            [chain_length $start $flops [pin_xy $tail]]]
        lappend pool {*}$flops
    }

    set middles {}
    set arrivals {}
    foreach flop $pool {
        set leaf [[$flop findITerm CLK] getNet]
        dict lappend middles $leaf [lindex [inst_xy $flop] 0]
        if {![dict exists $arrivals [$leaf getName]]} {
            dict set arrivals [$leaf getName] [clock_arrival [$flop getName]/CLK $corner]
        }
    }
    set keyed {}
    foreach flop $pool {
        set leaf [[$flop findITerm CLK] getNet]
        set xs [dict get $middles $leaf]
        lappend keyed [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [$leaf getName] [lindex [inst_xy $flop] 0] $flop]
    }
    set keyed [lsort -real -index 2 $keyed]
    set keyed [lsort -index 1 $keyed]
    set keyed [lsort -real -index 0 $keyed]

    set taken 0
    set released {}
    set block [ord::get_db_block]
    foreach chain $chains {
        lassign $chain head head_net tail start end count was_changes was_length
        set share [lmap entry [lrange $keyed $taken [expr {$taken + $count - 1}]] { lindex $entry 3 }]
        incr taken $count
        set order [order_by_leaf $share $start $end $arrivals]
        lappend released {*}[stitch_chain $head_net $order $tail]
        puts [format "SCAN %s: %d flops, %d leaf changes (%d before), %.0f um of chain (%.0f before)" \
            $head $count [leaf_changes $order] $was_changes \
            [chain_length $start $order $end] $was_length]
    }

    set before [llength [$block getInsts]]
    foreach name [lsort -unique $released] {
        remove_idle_repeaters [$block findNet $name]
    }
    puts "SCAN [expr {$before - [llength [$block getInsts]]}] repeaters left without loads were removed"
}
