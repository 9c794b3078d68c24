# Order flops in bands across the area, alternating direction from band to band.
proc serpentine {flops band_height direction} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set band [expr {int($y / $band_height)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst $x $y]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 [expr {$direction eq "south" ? "-decreasing" : "-increasing"}] $keyed]
    lmap entry $keyed { lrange $entry 2 4 }
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# CHAINS
# The flops are shared out west to east, one strip per chain. Each chain runs south through
# the west half of its strip and back north through the east half, so that both of its ends
# stay near the scan pins on the north edge. SDFH has only QN, so every stage inverts.
proc stitch_scan_chains {chain_count} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band_height [expr {10 * $dbu}]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set strip [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
        set middle [expr {[llength $strip] / 2}]
        set order [concat \
            [serpentine [lrange $strip 0 [expr {$middle - 1}]] $band_height south] \
            [serpentine [lrange $strip $middle end] $band_height north]]

        set previous [port_net $block scan_in\[$chain\]]
        foreach flop $order {
            set inst [lindex $flop 0]
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # The RTL ties the scan output low, and that tie goes with it.
        set port [$block findBTerm scan_out\[$chain\]]
        set tie [$port getNet]
        $port disconnect
        if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
            set driver [[lindex [$tie getITerms] 0] getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
            odb::dbNet_destroy $tie
        }
        $port connect $previous
        puts "SCAN chain $chain: [llength $order] flops"
    }
}
