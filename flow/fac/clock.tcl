set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TARGETS
# Insertion at SS from the clock pin: 300 ps to every slice clock pin, and the top's own
# flops 8 ps ahead of the slice flops' 530 ps. The register tree spreads the top's flops over
# about 46 ps, and on the strip of the wider slice a mean of 530 ps put the latest sink of
# the flat design at 601 ps, against the specification's 600.
set slice_pin_latency 300.0
set flop_latency 522.0

# Global routes price the trunk about 75 ps and the register tree about 25 ps above the
# placement estimate, because their wires land on M4 as well as M6. The tree stage builds to
# the targets less these allowances, and the route stage trims again on the global routes.
set trunk_allowance 75.0
set tree_allowance 25.0

# Trunk and tree cells, which the repairs may not use. The pad cells set the delay ahead of
# the register tree and ahead of the trunk.
set trunk_cells {BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R}
set tree_cells {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set pad_cells {BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL}

# Trunk repeaters stand about one slice step apart, spread evenly along each branch. The
# value was the first strip's step, and on the wider strip it still gives each branch the same
# number of repeaters. A repeater every half step put 25 cells on the trunk and 355 ps on the
# global routes with the LVT cell, against 300 ps.
set repeater_step 132.0

# WIRE VALUES
# The platform prices clock wire at 51 ohm/um. The trunk runs on M6 along the north band
# and the register tree on M4 to M7, so both are estimated at M6's values.
set_wire_rc -clock -layer M6
set_routing_layers -signal M2-M7 -clock M4-M7

proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc pin_name {pin} { return [[$pin getInst] getName]/[[$pin getMTerm] getName] }

proc mean_arrival {pins corner} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [clock_arrival $pin $corner]}] }
    expr {$total / [llength $pins]}
}

# Every tenth flop, which gives the mean arrival within a picosecond or so in a tenth of the time.
proc flop_sample {} {
    set pins [flop_clock_pins]
    set sample {}
    for {set index 0} {$index < [llength $pins]} {incr index 10} { lappend sample [lindex $pins $index] }
    return $sample
}

# A clock buffer at a place in microns, on the supplies, driving a new clock net. The net takes
# the buffer's name with _net added, since a net named like an instance reads as that
# instance's pins in a SPEF file.
proc clock_buffer {name cell x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    foreach supply {VDD VSS} { [$buffer findITerm $supply] connect [$block findNet $supply] }
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $buffer
}

# PADS
# A pad chain stands between a net and one buffer of its loads. Pads are added or resized,
# one at a time, while that brings the mean arrival at the pins closer to the target.
proc pad_ahead {name load pins target} {
    global pad_cells
    set block [ord::get_db_block]
    set input [$load findITerm A]
    lassign [$input getAvgXY] ok x y
    set x [microns $x]
    set y [microns $y]
    set mean [mean_arrival $pins slow]
    set count 0
    while {$count < 40} {
        set best [list [expr {abs($mean - $target)}] ""]
        set net [$input getNet]
        set pad [clock_buffer ${name}_[incr count] [lindex $pad_cells 0] $x $y]
        [$pad findITerm A] connect $net
        $input disconnect
        $input connect [[$pad findITerm Y] getNet]
        foreach cell $pad_cells {
            $pad swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set miss [expr {abs([mean_arrival $pins slow] - $target)}]
            if {$miss < [lindex $best 0] - 0.5} { set best [list $miss $cell] }
        }
        lassign $best miss cell
        if {$cell eq ""} {
            set output [[$pad findITerm Y] getNet]
            $input disconnect
            $input connect $net
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $output
            incr count -1
            estimate_parasitics -placement
            break
        }
        $pad swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set mean [mean_arrival $pins slow]
    }
    puts [format "CLOCK %s: %d pads, %.1f ps mean at SS" $name $count $mean]
    return $mean
}

# The pads ahead of a load are taken out again, so that the trim starts afresh.
proc remove_pads {name load} {
    set block [ord::get_db_block]
    set input [$load findITerm A]
    while {1} {
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match ${name}_* [[$driver getInst] getName]]} break
        set pad [$driver getInst]
        set output [$input getNet]
        set net [[$pad findITerm A] getNet]
        foreach pin [$output getITerms] {
            if {[$pin getInst] ne $pad} { $pin disconnect; $pin connect $net }
        }
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $output
    }
}

# SLICE TRUNK
# A binary tree of repeaters along the north band, from the clock pin at the middle of the
# north edge to the eight slice clock pins. Each node stands at the middle of the pins below
# it, so the branches of one level have the same length, repeaters and load, and the trunk is
# balanced by its shape. The last repeater of each branch stands over its slice pin.
proc trunk_branch {net name x_from x_to y} {
    global repeater_step trunk_cell
    set steps [expr {max(1, round(abs($x_to - $x_from) / $repeater_step))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$x_from + ($x_to - $x_from) * $step / double($steps)}]
        set buffer [clock_buffer ${name}_$step $trunk_cell $x $y]
        [$buffer findITerm A] connect $net
        set net [[$buffer findITerm Y] getNet]
    }
    return $net
}

proc trunk_node {net name x pins y} {
    if {[llength $pins] == 1} {
        [lindex $pins 0 0] connect $net
        return
    }
    set half [expr {[llength $pins] / 2}]
    foreach side {west east} part [list [lrange $pins 0 $half-1] [lrange $pins $half end]] {
        set xs [lmap pin $part { lindex $pin 1 }]
        set x_child [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        trunk_node [trunk_branch $net ${name}_$side $x $x_child $y] ${name}_$side $x_child $part $y
    }
}

# TRIM
# The trunk takes the one cell of the candidates that lands its mean arrival closest under the
# target, and pads at the roots of the trunk and of the register tree make up the rest. The
# targets are given at the placement estimate.
proc clock_roots {} {
    set block [ord::get_db_block]
    set trunk_root [$block findInst clock_trunk]
    set tree_root ""
    set net [[$block findBTerm clk] getNet]
    while {$tree_root eq ""} {
        set next ""
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set name [[$pin getInst] getName]
            if {[string match clock_trunk* $name]} continue
            if {[string match clock_tree_pad_* $name]} {
                set next [[[$pin getInst] findITerm Y] getNet]
            } else {
                set tree_root [$pin getInst]
            }
        }
        if {$tree_root eq "" && $next eq ""} { error "no register tree below the clock pin" }
        set net $next
    }
    list $trunk_root $tree_root
}

proc trim_clock {slice_target flop_target} {
    global trunk_cells
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match clock_* [$inst getName]]} { unset_dont_touch [get_cells [$inst getName]] }
    }
    lassign [clock_roots] trunk_root tree_root
    remove_pads clock_trunk_pad $trunk_root
    remove_pads clock_tree_pad $tree_root

    set trunk {}
    foreach inst [$block getInsts] {
        if {[regexp {^clock_trunk(_[we].*)?$} [$inst getName]]} { lappend trunk $inst }
    }
    set under {}
    set every {}
    foreach cell $trunk_cells {
        foreach buffer $trunk { $buffer swapMaster [[ord::get_db] findMaster $cell] }
        estimate_parasitics -placement
        set mean [mean_arrival [slice_clock_pins] slow]
        puts [format "CLOCK trunk of %s: slice pins at %.1f ps mean" $cell $mean]
        lappend every [list $cell $mean]
        if {$mean <= $slice_target} { lappend under [list $cell $mean] }
    }
    if {[llength $under]} {
        set best [lindex [lsort -real -index 1 $under] end]
    } else {
        set best [lindex [lsort -real -index 1 $every] 0]
    }
    foreach buffer $trunk { $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]] }
    puts "CLOCK trunk: [llength $trunk] repeaters of [lindex $best 0]"

    estimate_parasitics -placement
    pad_ahead clock_trunk_pad $trunk_root [slice_clock_pins] $slice_target
    pad_ahead clock_tree_pad $tree_root [flop_sample] $flop_target
    detailed_placement
    estimate_parasitics -placement
    hold_clock_cells
}

# ARM BALANCE
# Routing can leave one half of the trunk slower than the other. The first repeater of each
# half then takes the cell that brings the worst of its slice pins closest to the target, with
# each pin estimated at placement and corrected by its measured offset, and the pad at the
# trunk's root is trimmed again for the mean. The halves of each half are balanced the same
# way after them: on the top of 31b822c the two outer slices of each half came 18 to 20 ps
# from the two inner ones, and u_slice0's flops lay 25.0 ps before their budget.
proc balance_repeater {name target offsets} {
    global trunk_cells
    set first [[ord::get_db_block] findInst $name]
    if {$first eq "NULL"} { error "no trunk repeater $name" }
    set pins [slice_pins_below [[$first findITerm Y] getNet]]
    set best {}
    foreach cell $trunk_cells {
        $first swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set worst 0.0
        foreach pin $pins {
            set miss [expr {abs([clock_arrival $pin slow] + [dict get $offsets $pin] - $target)}]
            set worst [expr {max($worst, $miss)}]
        }
        if {![llength $best] || $worst < [lindex $best 1]} { set best [list $cell $worst] }
    }
    $first swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    puts [format "CLOCK %s: %s, worst of %d slice pins %.1f ps from the target" $name [lindex $best 0] [llength $pins] [lindex $best 1]]
}

proc balance_arms {target offsets} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match clock_* [$inst getName]]} { unset_dont_touch [get_cells [$inst getName]] }
    }
    foreach side {west east} {
        balance_repeater clock_trunk_${side}_1 $target $offsets
    }
    foreach side {west east} {
        foreach part {west east} {
            balance_repeater clock_trunk_${side}_${part}_1 $target $offsets
        }
    }
    lassign [clock_roots] trunk_root
    remove_pads clock_trunk_pad $trunk_root
    estimate_parasitics -placement
    set pins [slice_clock_pins]
    set mean_offset [expr {[tcl::mathop::+ {*}[lmap pin $pins { dict get $offsets $pin }]] / [llength $pins]}]
    pad_ahead clock_trunk_pad $trunk_root $pins [expr {$target - $mean_offset}]
    detailed_placement
    estimate_parasitics -placement
    hold_clock_cells
}

# Slice clock pins that a trunk net reaches through the repeaters below it.
proc slice_pins_below {net} {
    set found {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend found [$inst getName]/[[$pin getMTerm] getName]
        } elseif {[string match clock_trunk* [$inst getName]]} {
            lappend found {*}[slice_pins_below [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

# The repairs keep off the trunk and the pads.
proc hold_clock_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_* [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
    }
}
