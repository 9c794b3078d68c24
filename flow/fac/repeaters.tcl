# LONG WIRES OF THE STRIP
# The repairs space their buffers 60 to 140 um apart along the broadcast arms and merge hops,
# and start each chain beside a weak driver, so these wires get strong drivers and repeaters
# at the derived spacing here instead, and are kept from the repairs.

# Pin position in microns.
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

# Driver and loads of a net without ports, or nothing for a net with no single driver.
proc net_ends {net} {
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $driver] != 1 || ![llength $loads]} { return {} }
    list [lindex $driver 0] $loads
}

# Scan input of a flop or a slice, a scan output port, or the gate ahead of a slice chain,
# all of which the scan order of the clock tree stage moves.
proc scan_end {pin} {
    if {[string match *dbBTerm* $pin]} { return [string match scan_out* [$pin getName]] }
    set name [[$pin getMTerm] getName]
    expr {$name eq "SI" || [string match scan_in* $name]}
}

proc scan_load {pin} {
    if {[scan_end $pin]} { return 1 }
    set master [[$pin getInst] getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} { return 0 }
    foreach output [[$pin getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach term [concat [[$output getNet] getITerms] [[$output getNet] getBTerms]] {
            if {$term ne $output && [scan_end $term]} { return 1 }
        }
    }
    return 0
}

# Stronger cell of the same function for a driver that starts a long wire. The sizes are those
# that drive a whole spacing within the slew target, as the repeater does.
set strong_sizes {INVx 8 SDFHx 4 AND2x 6 OR2x 6 AND3x 4 OR3x 4 NAND2x 2 NOR2x 2 AO21x 2 OA21x 2 XOR2x 2 XNOR2x 2}

proc strengthen {inst} {
    global strong_sizes
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z0-9]+x)[0-9a-z]+_ASAP7_75t_(R|L|SL)$} $master -> family flavor]} { return 0 }
    if {![dict exists $strong_sizes $family]} { return 0 }
    set target [[ord::get_db] findMaster ${family}[dict get $strong_sizes $family]_ASAP7_75t_$flavor]
    if {$target eq "NULL" || [$target getName] eq $master} { return 0 }
    $inst swapMaster $target
    return 1
}

# Wire that a driver takes within the slew target. A cell at its strong size drives a whole
# spacing. Other cells, such as a two-level gate at its largest size or a slice output, have
# about the drive of BUFx2. On the first routed tops with planned repeaters, OA22x2 gave at
# most 235 ps over 125 to 150 um of routed wire, so these take three quarters of a spacing.
proc drive_reach {driver spacing} {
    global strong_sizes
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(CKINVDC|INV|BUF)x(\d+)} $master -> family size] && $size >= 4} { return $spacing }
    if {[regexp {^([A-Z0-9]+x)([0-9a-z]+)_} $master -> family size] && [dict exists $strong_sizes $family] \
            && $size eq [dict get $strong_sizes $family]} { return $spacing }
    expr {0.75 * $spacing}
}

# Repeaters on the west and east arms of a net, as {count first step} for each arm. The
# driver takes the stretch next to it on both arms together, at most its own reach, and every
# repeater after it an equal stretch of at most one spacing. The count is the least for which
# that holds, which is the floor of the wire over the spacing wherever the driver is strong.
proc arm_plan {west east spacing reach} {
    set wire [expr {$west + $east}]
    if {$wire <= $reach} { return {{0 0 0} {0 0 0}} }
    for {set count [expr {max(1, int(floor($wire / $spacing)))}]} {1} {incr count} {
        set share [expr {min($reach, $wire / ($count + 1))}]
        set step [expr {($wire - $share) / $count}]
        if {$step > $spacing} continue

        # The west arm takes as many whole steps as it holds, and the east arm the rest.
        set west_count [expr {min($count, int(floor($west / $step + 1e-9)))}]
        set east_count [expr {$count - $west_count}]
        if {$east - $east_count * $step < -1e-6} continue
        return [list [list $west_count [expr {$west - $west_count * $step}] $step] \
            [list $east_count [expr {$east - $east_count * $step}] $step]]
    }
}

# Worst setup slack through a net's driver, in ps.
proc driver_slack {driver} {
    set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} { return 0.0 }
    set slack [get_property $pin slack_max]
    expr {$slack eq "INF" ? 1e6 : $slack}
}

proc plan_repeaters {spacing {least_slack 50.0} {least_reach 60.0} {max_loads 16} {max_rise 60.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set repeater_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set long_cell [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]

    # Nets to plan, taken before any is changed. A net of the least reach or more gets a
    # strong driver and is kept from the repairs. Nets of ports keep their port buffers.
    set plans {}
    set strengthened 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
        set ends [net_ends $net]
        if {![llength $ends]} continue
        lassign $ends driver loads
        if {[llength $loads] > $max_loads} continue
        if {[[$driver getMTerm] getName] eq "GCLK"} continue
        lassign [pin_point $driver] dx dy

        # Each load on its arm, with its distance from the driver. Scan loads stay with the
        # driver, because the clock tree stage orders the chains again.
        set arms {west {} east {}}
        set reach 0.0
        set level 1
        foreach load $loads {
            if {[scan_load $load]} continue
            lassign [pin_point $load] x y
            if {abs($y - $dy) > $max_rise} { set level 0 }
            set along [expr {abs($x - $dx) + abs($y - $dy)}]
            set reach [expr {max($reach, $along)}]
            dict lappend arms [expr {$x < $dx ? "west" : "east"}] [list $load $along]
        }
        if {!$level || $reach < $least_reach} continue
        incr strengthened [strengthen [$driver getInst]]
        lappend plans [list $net $driver $dx $dy $arms]
    }

    # Chains, from the far end of each arm back to the driver, so that each repeater takes
    # the loads of its own stretch and the input of the next repeater.
    set chains {}
    foreach plan $plans {
        lassign $plan net driver dx dy arms
        set arm_reach {}
        dict for {side members} $arms {
            dict set arm_reach $side [tcl::mathfunc::max 0.0 {*}[lmap member $members { lindex $member 1 }]]
        }
        set arm_plans [arm_plan [dict get $arm_reach west] [dict get $arm_reach east] $spacing \
            [drive_reach $driver $spacing]]
        set chain {}
        foreach side {west east} arm_plan $arm_plans {
            lassign $arm_plan count first step
            if {$count == 0} continue
            set cell [expr {$step > 150.0 ? $long_cell : $repeater_cell}]
            set stages [dict create]
            foreach member [dict get $arms $side] {
                lassign $member load along
                set stage [expr {$along < $first ? 0 : min($count, 1 + int(floor(($along - $first) / $step)))}]
                dict lappend stages $stage $load
            }
            set next {}
            for {set stage $count} {$stage >= 1} {incr stage -1} {
                set name repeater_[llength [get_cells -quiet repeater_*]]
                set inst [odb::dbInst_create $block $cell $name]
                set output [odb::dbNet_create $block ${name}_net]
                set offset [expr {$first + ($stage - 1) * $step}]
                set x [expr {$side eq "west" ? $dx - $offset : $dx + $offset}]
                $inst setLocation [expr {round($x * $dbu)}] [expr {round($dy * $dbu)}]
                $inst setPlacementStatus PLACED
                set members [expr {[dict exists $stages $stage] ? [dict get $stages $stage] : {}}]
                if {$next ne ""} { lappend members $next }
                foreach load $members {
                    $load disconnect
                    $load connect $output
                }
                [$inst findITerm A] connect $net
                [$inst findITerm Y] connect $output
                lappend chain $inst $output
                set next [$inst findITerm A]
            }
        }
        lappend chains [list $net $driver $chain]
    }

    # A net whose paths come near the clock is left to the repairs, since repeaters at the
    # full spacing are slower than those that timing repair spaces for speed. Its slack is
    # read after a trial repair of the other nets, because the wide selects of the merge and
    # broadcast registers are not yet buffered and would hide it.
    foreach entry $chains {
        lassign $entry net driver chain
        $net setDoNotTouch 1
        foreach {inst output} $chain {
            $inst setDoNotTouch 1
            $output setDoNotTouch 1
        }
    }
    set slacks [with_trial {
        estimate_parasitics -placement
        repair_design
        estimate_parasitics -placement
        repair_timing -setup -skip_gate_cloning
        estimate_parasitics -placement
        lmap entry $chains { driver_slack [lindex $entry 1] }
    }]
    set kept 0
    set repeaters {}
    foreach entry $chains slack $slacks {
        lassign $entry net driver chain
        if {$slack < $least_slack} {
            $net setDoNotTouch 0
            foreach {inst output} $chain {
                $inst setDoNotTouch 0
                $output setDoNotTouch 0
            }
            if {[llength $chain]} { remove_buffers [lmap {inst output} $chain { $inst getName }] }
            continue
        }

        # Sizing for area would take the strong driver back. Registers and slices stay free,
        # since the tree and the scan order reconnect their pins.
        set source [$driver getInst]
        set master [$source getMaster]
        if {![$master isBlock] && ![regexp {^(SDF|DFF)} [$master getName]]} { $source setDoNotTouch 1 }
        lappend repeaters {*}[lmap {inst output} $chain { set inst }]
        incr kept
    }

    # The repeaters stand where the plan puts them, in legal sites, through placement and the
    # clock tree. Left free, timing-driven placement slid some of them to one end of their
    # stretch.
    detailed_placement
    foreach inst $repeaters { $inst setPlacementStatus FIRM }
    puts [format "REPEATERS %d on %d nets kept of %d over %.0f um, at %.0f um, %d drivers strengthened" \
        [llength $repeaters] $kept [llength $plans] $least_reach $spacing $strengthened]
}

# SCAN ENABLE
# The repair builds the scan enable tree as chains of BUFx3 up to 24 stages deep, 350 buffers
# where its wire and 6,856 pins need about 140. The flow builds it instead: a spine along each
# band from a root beside the port, with a repeater every spacing, and a leaf buffer for each
# group of neighbouring pins of at most 96 fF, which BUFx12f drives with its local wire inside
# the slew target. A slice's scan_en pin takes 28.6 fF and allows 198 ps, so each has a leaf
# of its own.
proc plan_scan_enable {spacing {group_load 96.0} {group_span 40.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
    set net [$block findNet scan_en]
    set box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set middle [expr {[[$block getDieArea] yMax] / 2.0 / $dbu}]

    # Loads by band, with their pin capacitance. Slice pins form groups of their own.
    set bands {north {} south {}}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [pin_point $iterm] x y
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set load [get_property [get_property [get_pins [string map {[ \\[ ] \\]} $name]] liberty_port] capacitance]
        set alone [[[$iterm getInst] getMaster] isBlock]
        dict lappend bands [expr {$y > $middle ? "north" : "south"}] [list $x $y $iterm $load $alone]
    }

    set created {}
    set root [scan_enable_buffer $cell scan_enable_root $port_x $port_y $net]
    lappend created {*}$root
    set root_net [lindex $root 1]
    set leaves 0
    set spines 0
    dict for {band members} $bands {
        if {![llength $members]} continue
        set members [lsort -real -index 0 $members]
        set band_y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]

        # Spine repeaters, west to east.
        set last_x [lindex $members end 0]
        set spine_nets {}
        set driver_net $root_net
        for {set index 0} {$index * $spacing <= $last_x} {incr index} {
            set repeater [scan_enable_buffer $cell scan_enable_${band}_spine_$index \
                [expr {max($port_x, $index * $spacing)}] $band_y $driver_net]
            lappend created {*}$repeater
            set driver_net [lindex $repeater 1]
            lappend spine_nets $driver_net
            incr spines
        }

        # Leaf groups, each on the spine stretch that it lies in.
        set groups {}
        set group {}
        set group_sum 0.0
        foreach member $members {
            lassign $member x y iterm load alone
            if {$alone} {
                lappend groups [list $member]
                continue
            }
            if {[llength $group] && ($group_sum + $load > $group_load || $x - [lindex $group 0 0] > $group_span)} {
                lappend groups $group
                set group {}
                set group_sum 0.0
            }
            lappend group $member
            set group_sum [expr {$group_sum + $load}]
        }
        if {[llength $group]} { lappend groups $group }
        foreach group $groups {
            set x [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex $pin 0 }]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex $pin 1 }]] / [llength $group]}]
            set stretch [expr {min([llength $spine_nets] - 1, int(floor($x / $spacing)))}]
            set leaf [scan_enable_buffer $cell scan_enable_${band}_leaf_$leaves $x $y [lindex $spine_nets $stretch]]
            lappend created {*}$leaf
            foreach pin $group {
                set iterm [lindex $pin 2]
                $iterm disconnect
                $iterm connect [lindex $leaf 1]
            }
            incr leaves
        }
    }
    foreach object $created { $object setDoNotTouch 1 }
    $net setDoNotTouch 1
    puts "SCAN ENABLE $spines spine repeaters and $leaves leaf buffers"
}

# One buffer of the scan enable tree, driven from a net, as {instance output}.
proc scan_enable_buffer {cell name x y input} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block $cell $name]
    set output [odb::dbNet_create $block ${name}_net]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    list $inst $output
}

# Nets kept from the repairs, the planned ones alone: the scan input ports keep their own mark.
# Scan reordering moves scan inputs between nets, which the mark forbids, so the clock tree
# stage lifts it for that step alone.
proc kept_nets {} {
    set kept {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch] && [$net getSigType] eq "SIGNAL" && ![llength [$net getBTerms]]} { lappend kept $net }
    }
    return $kept
}

# The route stage frees a kept net whose edge on the extracted wires is slower than the
# target of its last repair, with its driver, so that the repair can mend an arm that a
# detour has lengthened. The other kept nets stay as planned, since the repair would also
# buffer them again for length alone. After that repair every net is freed (a target of 0),
# so that hold repair can pad the scan inputs that sit on them.
proc free_kept_nets {target} {
    set freed 0
    foreach net [kept_nets] {
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {$target <= 0 || ![$iterm isInputSignal]} continue
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
            if {[llength $pin] != 1} continue
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst} { set worst $slew }
        }
        if {$target > 0 && $worst <= $target} continue
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { [$iterm getInst] setDoNotTouch 0 }
        }
        incr freed
    }
    puts "REPEATERS $freed kept nets freed over [format %.0f $target] ps"
}
