set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7

# LEVEL SETTINGS
# The slice is held to the specification's 54% utilization once routed, when the tree, repair
# and hold buffers are in. The plan fixes the core width from the routed figure, which must
# then lie between 53.5% and 54%. A placed slice lacks those buffers and is not judged on it.
set settings {
    fac_slice {place flow/place.tcl limits signoff/fac_slice.limits.toml chains 2 memories {fakeram7_64x256 fakeregfile_64x64}}
    fac {place flow/fac_place.tcl limits signoff/fac.limits.toml chains 16 memories {}}
}
set setting [dict get $settings $level]
foreach {key variable} {PLACE_SCRIPT place LIMITS limits} {
    if {[info exists ::env($key)]} { dict set setting $variable $::env($key) }
}
set utilization_least 53.5
set utilization_most 54.0
set channel_limit 10.0
set keep_out_least 1.0

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach memory {fakeram7_64x256 fakeregfile_64x64} {
    read_lef $platform/lef/$memory.lef
}
if {$level eq "fac"} { read_lef $::env(SLICE_LEF) }
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} { expr {$value / double($::dbu)} }

# OPEN ITEMS
# A failing item whose key floorplan-NAME stands in signoff/pending is open: it is printed with
# its figure and does not fail the check, as the sign-off command treats its own open items.
set open_keys {}
if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(floorplan-\S+)\s} $line -> key]} { lappend open_keys $key }
    }
    close $channel
}

set passed 0
set failed 0
set open 0
set skipped 0
proc verdict {name faults detail} {
    if {[llength $faults]} {
        set text "$name: [lindex $faults 0][expr {[llength $faults] > 1 ? " (and [expr {[llength $faults] - 1}] more)" : ""}]"
        if {"floorplan-$name" in $::open_keys} {
            puts "OPEN $text (signoff/pending)"
            incr ::open
        } else {
            puts "FAIL $text"
            incr ::failed
        }
    } else {
        puts "PASS $name: $detail"
        incr ::passed
    }
}
proc skip {name reason} {
    puts "SKIP $name: $reason"
    incr ::skipped
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# UTILIZATION
# Cells, taps and macros over the core, as the sign-off placement figure counts them.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$level eq "fac_slice" && $routed} {
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set area [expr {$area + [$box getDX] * double([$box getDY])}]
    }
    set percent [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
    set faults {}
    if {$percent < $utilization_least || $percent > $utilization_most} {
        lappend faults [format "%.2f%% outside %.1f%% to %.1f%%" $percent $utilization_least $utilization_most]
    }
    verdict utilization $faults [format "%.2f%% of a %.2f x %.2f um core (%.1f%% to %.1f%%)" \
        $percent [um [$core dx]] [um [$core dy]] $utilization_least $utilization_most]
} elseif {$level eq "fac_slice"} {
    skip utilization "the slice is judged routed, by check-floorplan-slice-routed"
} else {
    skip utilization "the top's bands are sized by the strip, and each slice is checked at its own level"
}

# CHANNELS
# The slices stand in one row, west to east in index order, with channels of at most 10 um.
if {$level eq "fac"} {
    set faults {}
    set slices {}
    foreach inst $macros {
        if {[regexp {^u_slice([0-7])$} [$inst getName] -> index]} { dict set slices $index $inst }
    }
    if {[dict size $slices] != 8} { lappend faults "[dict size $slices] slices found, 8 expected" }
    set widths {}
    for {set index 0} {$index < 7 && [dict size $slices] == 8} {incr index} {
        set west [[dict get $slices $index] getBBox]
        set east [[dict get $slices [expr {$index + 1}]] getBBox]
        set gap [um [expr {[$east xMin] - [$west xMax]}]]
        lappend widths [format %.3f $gap]
        if {$gap <= 0 || $gap > $channel_limit} { lappend faults "channel $index|[expr {$index + 1}] is $gap um" }
        if {[$west yMin] != [$east yMin]} { lappend faults "u_slice$index and u_slice[expr {$index + 1}] are not in one row" }
    }
    verdict channels $faults "widths $widths um, limit $channel_limit"
} else {
    skip channels "the slice holds no partitions"
}

# KEEP-OUTS
# No row comes closer than the keep-out to a macro. Cells are not judged here, because a
# global placement has not put them into rows yet.
set faults {}
foreach macro $macros {
    set box [$macro getBBox]
    set halo [expr {round($keep_out_least * $dbu)}]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
            lappend faults "row [$row getName] within $keep_out_least um of [$macro getName]"
        }
    }
}
if {![llength $macros]} { lappend faults "no macros found" }
verdict keep_outs $faults "[llength $macros] macros clear of rows by $keep_out_least um"

# PIN SIDES
proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] >= [$die yMax]} { lappend sides north }
            if {[$box yMin] <= [$die yMin]} { lappend sides south }
            if {[$box xMin] <= [$die xMin]} { lappend sides west }
            if {[$box xMax] >= [$die xMax]} { lappend sides east }
        }
    }
    lsort -unique $sides
}
proc pin_x {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

set faults {}
set counted 0
set west_third [expr {[$die xMin] + [$die dx] / 3.0}]
set east_third [expr {[$die xMin] + 2 * [$die dx] / 3.0}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set bc_west [$die xMax]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match bc_* [$bterm getName]]} { set bc_west [expr {min($bc_west, [pin_x $bterm])}] }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { lappend faults "$name is not placed"; continue }
    set side [pin_side $bterm]
    set x [pin_x $bterm]
    incr counted
    if {$level eq "fac"} {
        switch -glob -- $name {
            desc_* { set want north; set inside [expr {$x >= $west_third && $x <= $east_third}]; set where "middle third of the north edge" }
            exp_* { set want south; set inside [expr {$x >= $west_third && $x <= $east_third}]; set where "middle third of the south edge" }
            clk { set want north; set inside [expr {abs($x - $middle) <= 0.01 * [$die dx]}]; set where "middle of the north edge" }
            rst_n - scan_* { set want west; set inside 1; set where "west edge" }
            default { lappend faults "$name has no rule"; continue }
        }
    } else {
        switch -glob -- $name {
            bc_* - clk - ex_sweep_done { set want north; set inside 1; set where "north edge" }
            ex_* { set want south; set inside 1; set where "south edge" }
            rst_n - scan_* { set want north; set inside [expr {$x < $bc_west}]; set where "north edge west of the broadcast pins" }
            default { lappend faults "$name has no rule"; continue }
        }
    }
    if {$side ne $want || !$inside} { lappend faults "$name is on the [join $side /] edge at x = [format %.3f [um $x]], not on the $where" }
}
verdict pin_sides $faults "$counted pins on their edges"

# MACRO ORIENTATION
# In a slice, each memory's pin edge faces the logic in the middle, or the pin edge of its
# mirrored partner across a channel. At the top, each slice faces the north band with its
# broadcast pins and the south band with its export pins.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        lappend xs [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        lappend ys [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set offsets [dict create \
        west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    lindex [lsort -real -stride 2 -index 1 $offsets] 0
}

set faults {}
if {$level eq "fac_slice"} {
    set memories {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] in [dict get $setting memories]} { lappend memories $inst }
    }
    set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
    foreach inst $memories {
        set box [$inst getBBox]
        set edge [pin_edge $inst]
        set toward [expr {([$box xMin] + [$box xMax]) / 2.0 < $core_middle ? "east" : "west"}]
        if {$edge eq $toward} continue
        set partner ""
        foreach other $memories {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
            if {$edge eq "east"} { set gap [expr {[$other_box xMin] - [$box xMax]}] } else { set gap [expr {[$box xMin] - [$other_box xMax]}] }
            set facing [expr {$edge eq "east" ? "west" : "east"}]
            if {$gap >= 0 && $gap <= $channel_limit * $dbu && [pin_edge $other] eq $facing} { set partner $other }
        }
        if {$partner eq ""} { lappend faults "[$inst getName] ([$inst getOrient]) has its pins on the $edge edge, away from the logic" }
    }
    if {![llength $memories]} { lappend faults "no memories found" }
    verdict macro_orientation $faults "[llength $memories] memories with pin edges facing the logic"
} else {
    foreach inst $macros {
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set pin_box [$iterm getBBox]
            set north [expr {[string match bc_* $pin] || $pin eq "ex_sweep_done"}]
            if {$north && [$pin_box yMax] < [$box yMax]} { lappend faults "[$inst getName]/$pin is not on its north edge" }
            if {!$north && [string match ex_* $pin] && [$pin_box yMin] > [$box yMin]} { lappend faults "[$inst getName]/$pin is not on its south edge" }
        }
    }
    verdict macro_orientation $faults "[llength $macros] slices with broadcast pins and ex_sweep_done north and export pins south"
}

# ROUTING LAYERS
# The placement script's top signal layer, the pins and any signal wires keep to the level's limit.
set faults {}
set channel [open [dict get $setting limits]]
set limits_text [read $channel]
close $channel
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"M(\d)"} $limits_text -> limit]} {
    lappend faults "no top_layer in [dict get $setting limits]"
    set limit 0
}
set channel [open [dict get $setting place]]
set place_text [read $channel]
close $channel
if {![regexp {set_routing_layers\s+-signal\s+M\d-M(\d)} $place_text -> flow_layer]} {
    lappend faults "no set_routing_layers -signal in [dict get $setting place]"
} elseif {$flow_layer != $limit} {
    lappend faults "[dict get $setting place] routes signals to M$flow_layer, the limit is M$limit"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[regexp {^M(\d)$} [[$box getTechLayer] getName] -> layer] && $layer > $limit} {
                lappend faults "pin [$bterm getName] on M$layer"
            }
        }
    }
}
set wired 0
set wire_steps [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layers {}
    while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$step in $wire_steps} { lappend layers [[$decoder getLayer] getName] }
    }
    foreach layer [lsort -unique $layers] {
        if {[regexp {^M(\d)$} $layer -> number] && $number > $limit} { lappend faults "net [$net getName] on $layer" }
    }
}
verdict routing_layers $faults "signals to M$limit in [dict get $setting place], pins and $wired routed nets within it"

# SCAN CHAINS
# Each chain is traced from its scan input through repeaters and flops to where it must end:
# the scan output in a slice, the slice's scan input at the top. Every scan flop must be on
# exactly one chain. At the top, the AND gates with scan_en ahead of the slices pass a chain on.
proc slice_scan_gate {inst} {
    if {![string match AND2* [[$inst getMaster] getName]]} { return 0 }
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach load [[$out getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock] && [string match scan_in* [[$load getMTerm] getName]]} { return 1 }
        }
    }
    return 0
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master] || [slice_scan_gate $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[loads [$out getNet]] }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
    return $found
}

set faults {}
set flops {}
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops [$inst getName] 0 }
}
set unstitched 0
foreach name [dict keys $flops] {
    set inst [$block findInst $name]
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} { incr unstitched }
}
set counts {}
if {![dict size $flops]} {
    lappend faults "no scan flops found"
} elseif {$unstitched} {
    lappend faults "not stitched: $unstitched flops shift in their own output"
} else {
    set chain_count [dict get $setting chains]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        if {$level eq "fac"} {
            set end "u_slice[expr {$chain / 2}]/scan_in\[[expr {$chain % 2}]\]"
        } else {
            set end "scan_out\[$chain\]"
        }
        set port [$block findBTerm scan_in\[$chain\]]
        set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        set length 0
        set reached ""
        while {$net ne "NULL"} {
            set next "NULL"
            foreach load [loads $net] {
                if {[string match *BTerm* $load]} {
                    # A flop's output may also drive a functional port; only a scan output ends a chain.
                    if {[string match scan_out* [$load getName]]} { set reached [$load getName] }
                } elseif {[[$load getMTerm] getName] eq "SI"} {
                    set flop [[$load getInst] getName]
                    if {$next ne "NULL"} { lappend faults "chain $chain branches at $flop" }
                    if {[dict get $flops $flop]} { lappend faults "$flop is on more than one chain"; set next "NULL"; break }
                    dict set flops $flop 1
                    incr length
                    set next [[[$load getInst] findITerm QN] getNet]
                } elseif {[[[$load getInst] getMaster] isBlock] && [string match scan_in* [[$load getMTerm] getName]]} {
                    set reached "[[$load getInst] getName]/[[$load getMTerm] getName]"
                }
            }
            set net $next
        }
        if {$reached ne $end} { lappend faults "chain $chain ends at [expr {$reached eq "" ? "nothing" : $reached}], not $end" }
        lappend counts $length
    }
    # At the top, each slice's chains must come back out to their own scan outputs.
    if {$level eq "fac"} {
        for {set chain 0} {$chain < $chain_count} {incr chain} {
            set slice [$block findInst u_slice[expr {$chain / 2}]]
            set out [$slice findITerm scan_out\[[expr {$chain % 2}]\]]
            set targets [expr {[$out getNet] eq "NULL" ? {} : [lmap load [loads [$out getNet]] { $load getName }]}]
            if {"scan_out\[$chain\]" ni $targets} { lappend faults "[$slice getName]/scan_out\[[expr {$chain % 2}]\] does not reach scan_out\[$chain\]" }
        }
    }
    set missing [llength [lsearch -all -exact [dict values $flops] 0]]
    if {$missing} { lappend faults "$missing scan flops are on no chain" }
    if {[llength $counts] && [tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
        lappend faults "chain lengths $counts differ by more than one"
    }
}
verdict scan_chains $faults "[llength $counts] chains of $counts flops, all [dict size $flops] scan flops on one chain each"

puts "$passed passed, $failed failed, $open open, $skipped skipped"
exit [expr {$failed ? 1 : 0}]
