set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TARGETS
# Insertion at SS from the clock pin: flops at 230 ps and memory clock pins at 210 ps, each
# within 10 ps, which puts every sink within 20 ps of the slice's single budget of 220 ps.
set flop_latency 230.0
set memory_latency 210.0
set valid_lead 25.0

# Cells of the tree, its root and the memory buffers, which the repairs may not use.
set trim_cells {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# WIRE VALUES
# The platform prices clock wire at 51 ohm/um. The tree is routed on M4 to M6 with its
# trunks on M5, at 19 ohm/um, so it is estimated at M5's values.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6

proc mean_arrival {pins corner} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [clock_arrival $pin $corner]}] }
    expr {$total / [llength $pins]}
}

proc pin_name {pin} { return [[$pin getInst] getName]/[[$pin getMTerm] getName] }

proc flop_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend pins [$inst getName]/CLK }
    }
    return $pins
}

# ROOT DELAY
# The flops' mean arrival is trimmed to the target at the root: the root buffer is resized,
# or a buffer goes in ahead of it, whichever lands closest. This repeats while it gains.
proc remove_root_pad {pad} {
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    odb::dbInst_destroy $pad
    foreach pin [$output getITerms] {
        $pin disconnect
        $pin connect $input
    }
    odb::dbNet_destroy $output
}

# The buffers from the clock pin down to the first one that branches.
proc root_chain {} {
    set net [[[ord::get_db_block] findBTerm clk] getNet]
    set chain {}
    while {1} {
        set loads {}
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} { lappend loads [$pin getInst] }
        }
        if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} break
        set buffer [lindex $loads 0]
        lappend chain $buffer
        set net [[$buffer findITerm Y] getNet]
    }
    return $chain
}

proc trim_root {flops target} {
    global trim_cells
    set block [ord::get_db_block]
    set mean [mean_arrival $flops slow]
    for {set step 0} {$step < 8} {incr step} {
        set best [list [expr {abs($mean - $target)}] keep "" ""]
        foreach buffer [root_chain] {
            set own [[$buffer getMaster] getName]
            foreach cell $trim_cells {
                if {$cell eq $own} continue
                $buffer swapMaster [[ord::get_db] findMaster $cell]
                estimate_parasitics -placement
                set miss [expr {abs([mean_arrival $flops slow] - $target)}]
                if {$miss < [lindex $best 0] - 0.5} { set best [list $miss resize $cell $buffer] }
            }
            $buffer swapMaster [[ord::get_db] findMaster $own]
        }
        foreach cell {BUFx4f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} {
            set pad [insert_buffer -net [[[$block findBTerm clk] getNet] getName] -buffer_cell $cell \
                -buffer_name clkbuf_root_pad -net_name clknet_root_pad]
            estimate_parasitics -placement
            set miss [expr {abs([mean_arrival $flops slow] - $target)}]
            if {$miss < [lindex $best 0] - 0.5} { set best [list $miss pad $cell ""] }
            remove_root_pad [$block findInst [get_full_name $pad]]
        }
        lassign $best miss action cell buffer
        if {$action eq "keep"} break
        if {$action eq "resize"} {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
        } else {
            insert_buffer -net [[[$block findBTerm clk] getNet] getName] -buffer_cell $cell \
                -buffer_name clkbuf_root_pad -net_name clknet_root_pad
        }
        estimate_parasitics -placement
        set mean [mean_arrival $flops slow]
        puts [format "CLOCK root %s %s: flops at %.1f ps mean" $action $cell $mean]
    }
    return $mean
}

# Called again after timing repair, whose resized registers move the arrivals a little. The
# memories and the export valid register hang on the tree and move with the flops.
proc trim_clock_root {} {
    global flop_latency trim_cells
    unset_dont_use $trim_cells
    set mean [trim_root [flop_clock_pins] $flop_latency]
    set_dont_use $trim_cells
    detailed_placement
    estimate_parasitics -placement
    return $mean
}

# Moves pins onto the branch that brings them closest to a target arrival. With a cell
# given, the pins get a buffer of that cell at the given place, and that buffer is fed by a
# small tap buffer beside the branch's driver, so that the branch carries no long wire and
# its own registers hardly move. A first try on the nearest branch gives the delay that the
# buffers and wire add. Then the nearest branches whose arrival fits that delay are tried,
# and the best one is kept.
# Instance and net take the tree builder's prefixes, so that no net has an instance's name.
proc new_buffer {name cell x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkbuf_$name]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    foreach supply {VDD VSS} { [$buffer findITerm $supply] connect [$block findNet $supply] }
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $buffer
}

proc attach {pins tap branch} {
    if {$tap ne ""} {
        set pins [list [$tap findITerm A]]
        lassign [[$branch getFirstOutput] getAvgXY] ok x y
        $tap setLocation $x $y
    }
    foreach pin $pins {
        $pin disconnect
        $pin connect $branch
    }
    estimate_parasitics -placement
}

proc hang_on_tree {name pins cell location target} {
    global branches
    set block [ord::get_db_block]
    lassign $location x y
    set near [lsort -real -index 0 [lmap branch $branches {
        list [expr {abs([lindex $branch 2] - $x) + abs([lindex $branch 3] - $y)}] {*}$branch
    }]]

    set tap ""
    if {$cell ne ""} {
        set buffer [new_buffer $name $cell $x $y]
        set tap [new_buffer ${name}_tap BUFx6f_ASAP7_75t_SL $x $y]
        foreach pin $pins {
            $pin disconnect
            $pin connect [[$buffer findITerm Y] getNet]
        }
        [$buffer findITerm A] connect [[$tap findITerm Y] getNet]
    }

    set names [lmap pin $pins { pin_name $pin }]
    lassign [lindex $near 0] distance nearest arrival
    attach $pins $tap $nearest
    set added [expr {[mean_arrival $names slow] - $arrival}]
    set fitting {}
    foreach entry $near {
        lassign $entry distance branch arrival
        if {abs($arrival + $added - $target) < 20.0} { lappend fitting $branch }
    }

    set best {}
    set tap_cells [expr {$tap eq "" ? {""} : {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}}]
    foreach branch [concat [list $nearest] [lrange $fitting 0 5]] {
        foreach tap_cell $tap_cells {
            if {$tap ne ""} { $tap swapMaster [[ord::get_db] findMaster $tap_cell] }
            attach $pins $tap $branch
            set times [lmap pin $names { clock_arrival $pin slow }]
            set early [tcl::mathfunc::min {*}$times]
            set late [tcl::mathfunc::max {*}$times]
            set miss [expr {max(abs($early - $target), abs($late - $target))}]
            if {![llength $best] || $miss < [lindex $best 0]} { set best [list $miss $branch $tap_cell $early $late] }
        }
    }
    lassign $best miss branch tap_cell early late
    if {$tap ne ""} { $tap swapMaster [[ord::get_db] findMaster $tap_cell] }
    attach $pins $tap $branch
    puts [format "CLOCK %s: %d pins on %s %s, %.1f to %.1f ps" $name [llength $pins] [$branch getName] $tap_cell $early $late]
}

proc load_pins {buffer} {
    set pins {}
    foreach pin [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$pin isInputSignal]} { lappend pins [pin_name $pin] }
    }
    return $pins
}

# Sizes the tap and the buffer of a group hung on the tree to bring its pins closest to a
# target on the placement estimate.
proc tune_hung {name target} {
    set block [ord::get_db_block]
    set tap [$block findInst clkbuf_${name}_tap]
    set buffer [$block findInst clkbuf_$name]
    set pins [load_pins $buffer]
    set best {}
    foreach tap_cell {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} {
        foreach cell {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} {
            $tap swapMaster [[ord::get_db] findMaster $tap_cell]
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set miss [expr {abs([mean_arrival $pins slow] - $target)}]
            if {![llength $best] || $miss < [lindex $best 0]} { set best [list $miss $tap_cell $cell] }
        }
    }
    lassign $best miss tap_cell cell
    $tap swapMaster [[ord::get_db] findMaster $tap_cell]
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
}

# With the tree built, a later stage sources this file to trim it on the wires as they stand
# (extracted, say). The root sets the flops' mean arrival, and the sizes of each hung group
# set its own. The shift each needs is read from the standing wires, and the trim itself is
# judged on the placement estimate, which stays valid while the nets change.
if {[info exists clock_step] && $clock_step eq "trim"} {
    set flops [flop_clock_pins]
    set groups {}
    foreach inst [$block getInsts] {
        if {![regexp {^clkbuf_(.+)_tap$} [$inst getName] -> name]} continue
        set pins [load_pins [$block findInst clkbuf_$name]]
        set target [expr {[string match memory_* $name] ? $memory_latency : $flop_latency - $valid_lead}]
        dict set groups $name [list $pins $target [mean_arrival $pins slow]]
    }
    set standing [mean_arrival $flops slow]
    estimate_parasitics -placement
    set placed [mean_arrival $flops slow]
    puts [format "CLOCK flops at %.1f ps mean on the wires, %.1f ps on the placement estimate" $standing $placed]
    dict for {name group} $groups {
        dict lappend groups $name [expr {[lindex $group 2] - [mean_arrival [lindex $group 0] slow]}]
    }

    unset_dont_use $trim_cells
    trim_root $flops [expr {$flop_latency + $placed - $standing}]
    dict for {name group} $groups {
        lassign $group pins target was error
        tune_hung $name [expr {$target - $error}]
        puts [format "CLOCK %s aimed at %.1f ps, %.1f ps on the wires before" $name [expr {[mean_arrival $pins slow] + $error}] $was]
    }
    set_dont_use $trim_cells
    detailed_placement
    return
}

# CLOCK GATES
# Every gate sits a few tree levels above its registers, so its clock comes about 100 ps
# before theirs and its enable check is the tightest end of a path. The export gates take
# ex_ready. The SLVT gate has half the setup time of the RVT one at SS (32 against 65 ps).
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_[RL]$} $name -> size]} {
        $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
    }
}

# MEMORY CLOCK PINS OFF THE TREE
# The tree builder would give the memories a tree of their own, clocked well apart from the
# flops. Their clock pins are taken off before the tree and hung on the register tree after it.
set memory_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND} || [$pin getNet] eq "NULL"} continue
        if {[get_property [get_pins [pin_name $pin]] is_clock]} { lappend memory_pins $pin }
    }
}
set clock_net [[$block findBTerm clk] getNet]
foreach pin $memory_pins {
    if {[$pin getNet] ne $clock_net} { error "[pin_name $pin] is not clocked from the clock port" }
    $pin disconnect
}
puts "CLOCK [llength $memory_pins] memory clock pins taken off the tree"

# REGISTER TREE
# SLVT buffers of drive 4 to 12, which the repairs may not use. In RVT the tree came to 300
# ps and in LVT to 240 to 250 ps, over the flop target, and only delay can be added at the
# root. In SLVT it lands about 10 ps under the target, which leaves room for the netlist to
# grow. The skew bound keeps the builder from spending skew on timing, since the latency
# window is part of the slice budget.
set tree_cells {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
unset_dont_use $trim_cells
build_clock_tree BUFx12f_ASAP7_75t_SL $tree_cells 15 55
estimate_parasitics -placement

# ROOT TRIM
set flops [flop_clock_pins]
puts [format "CLOCK flops at %.1f ps mean from the tree builder" [mean_arrival $flops slow]]
set mean [trim_root $flops $flop_latency]

# GATED NETS
# A clock gate whose net reaches registers with no buffer between is not balanced by the
# tree builder (a small gated net can be left so). Such a net gets one leaf buffer.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set direct 0
    foreach pin [$gated getITerms] {
        if {[string match SDFH* [[[$pin getInst] getMaster] getName]]} { incr direct }
    }
    if {$direct} {
        insert_buffer -net [$gated getName] -buffer_cell BUFx4f_ASAP7_75t_SL -buffer_name clkbuf_gated_leaf -net_name clknet_gated_leaf
        puts "CLOCK leaf buffer behind [$inst getName] for $direct registers"
    }
}
detailed_placement
estimate_parasitics -placement

# BRANCHES OF THE UNGATED TREE
# Every net from the clock pin through tree buffers alone, with its arrival at SS and the
# place of its driver. The root net and the nets of the first level are left out, because
# a load there moves every flop.
set branches {}
set nets [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $nets]} {
    lassign [lindex $nets 0] net level
    set nets [lrange $nets 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $level >= 2} {
        lassign [$driver getAvgXY] ok x y
        lappend branches [list $net [clock_arrival [pin_name $driver] slow] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
    }
}

# MEMORY CLOCKS ON THE REGISTER TREE
# Each memory clock pin loads 25 fF, as much as fifty flops, so each memory gets a buffer of
# its own beside it, outside the keep-out, on the side that faces the logic. The counter pins
# lie in a channel with no rows, so their buffers stand beyond the counter column at the
# height of the pins, and the wire crosses the outer memory above its M4 blockage. Two
# counters of a pair have their pins at one height. Their buffers stand 5 um apart along the
# row, because side by side they shared one rail and drew the largest drop in the slice.
set groups {}
foreach pin $memory_pins {
    regsub {^u_(\w+)\.u_ram$} [[$pin getInst] getName] {\1} memory
    dict lappend groups $memory $pin
}
set die_middle [expr {[[$block getDieArea] xMax] / 2.0}]
set counter_edge {}
foreach inst [$block getInsts] {
    if {![regexp {^u_count_([ab])[0-3]\.u_ram$} [$inst getName] -> subtable]} continue
    set box [$inst getBBox]
    set edge [expr {$subtable eq "a" ? [$box xMax] : [$box xMin]}]
    if {![dict exists $counter_edge $subtable]} { dict set counter_edge $subtable $edge }
    dict set counter_edge $subtable [expr {$subtable eq "a" ? max($edge, [dict get $counter_edge $subtable]) : min($edge, [dict get $counter_edge $subtable])}]
}
set taken {}
dict for {memory pins} $groups {
    set xs [lmap pin $pins { lindex [$pin getAvgXY] 1 }]
    set ys [lmap pin $pins { lindex [$pin getAvgXY] 2 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    set offset 3.0
    if {[regexp {^count_([ab])} $memory -> subtable]} {
        set x [dict get $counter_edge $subtable]
        set row [list $subtable [expr {round($y)}]]
        set offset [expr {3.0 + 5.0 * [llength [lsearch -all $taken $row]]}]
        lappend taken $row
    }
    set x [expr {($x < $die_middle ? $x + $offset * $dbu : $x - $offset * $dbu) / double($dbu)}]
    set cell [expr {[llength $pins] > 1 ? "BUFx12f_ASAP7_75t_SL" : "BUFx6f_ASAP7_75t_SL"}]
    hang_on_tree memory_$memory $pins $cell [list $x $y] [expr {$memory_latency + $mean - $flop_latency}]
}

# EXPORT VALID
# ex_valid keeps only 133 ps inside the slice, for the register's clock to output, one
# inverter and the port buffer. Its register is clocked 25 ps ahead of the other flops,
# which is well inside the port skew limit, and its own input path has the time to spare.
set valid_register [[[$block findBTerm ex_valid] getNet] getFirstOutput]
while {![string match SDFH* [[[$valid_register getInst] getMaster] getName]]} {
    set valid_register [[[[$valid_register getInst] findITerm A] getNet] getFirstOutput]
}
set valid_clock [[$valid_register getInst] findITerm CLK]
lassign [$valid_clock getAvgXY] ok x y
hang_on_tree export_valid [list $valid_clock] BUFx4f_ASAP7_75t_SL \
    [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] [expr {$mean - $valid_lead}]

# FINAL TRIM
# The new loads move the flops a little. Trimming the root again moves the memories and the
# export valid register with them.
detailed_placement
estimate_parasitics -placement
trim_clock_root
