# TOP SCAN SEGMENTS
# Chain i runs from scan_in[i] on the west edge through one segment of top flops into
# scan_in[i % 2] of slice i / 2, whose chain ends at scan_out[i]. The top flops are shared
# out west to east, so that each segment lies over the slices it feeds, and each segment is
# ordered in bands across its strip. SDFH has only QN, so every stage inverts.
proc stitch_top_segments {chain_count} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band_height [expr {2 * $dbu}]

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
        set order [serpentine $strip $band_height north]

        # The RTL passes the scan input to the slice through a gate with scan_en, and the
        # segment goes in between the pin and that gate.
        set slice [$block findInst u_slice[expr {$chain / 2}]]
        set slice_net [[$slice findITerm scan_in\[[expr {$chain % 2}]\]] getNet]
        set port_net [[$block findBTerm scan_in\[$chain\]] getNet]
        set gate_input ""
        foreach iterm [$port_net getITerms] {
            set gate [$iterm getInst]
            foreach output [$gate getITerms] {
                if {$output ne $iterm && [$output getNet] eq $slice_net} {
                    set gate_input $iterm
                }
            }
        }
        if {$gate_input eq ""} { error "scan_in\[$chain\] reaches [$slice getName] through no gate" }
        $gate_input disconnect

        set previous $port_net
        foreach flop $order {
            set inst [lindex $flop 0]
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        $gate_input connect $previous
        puts "SCAN chain $chain: [llength $order] top flops into [[$gate_input getInst] getName] ahead of [$slice getName]/scan_in\[[expr {$chain % 2}]\]"
    }
}
