# LATEST TOP FLOP
# The specification holds every clock sink to 600 ps of late arrival at SS. The top's flops
# are its latest sinks, and the pads at the root of the register tree set their mean.

# Late arrival of the rising clock at a pin, in ps.
proc clock_arrival_late {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    return $late
}

proc latest_top_flop {} {
    tcl::mathfunc::max {*}[lmap pin [flop_clock_pins] { clock_arrival_late $pin slow }]
}

# The pads at the root of the register tree take a faster flavour, one pad and one step at a
# time, while the latest top flop lies above LIMIT. A flavour keeps the cell's footprint and
# pins, so no wire changes and the extraction stands.
proc speed_tree_pads {limit} {
    set flavours {BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL}
    set pads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_tree_pad_* [$inst getName]]} { lappend pads $inst }
    }
    set before [latest_top_flop]
    set latest $before
    set steps 0
    while {$latest > $limit} {
        set swapped 0
        foreach pad $pads {
            set index [lsearch -exact $flavours [[$pad getMaster] getName]]
            if {$index < 0 || $index == [llength $flavours] - 1} continue
            # The clock cells are kept under dont_touch, which also bars a new master.
            unset_dont_touch [get_cells [$pad getName]]
            $pad swapMaster [[ord::get_db] findMaster [lindex $flavours [expr {$index + 1}]]]
            set_dont_touch [get_cells [$pad getName]]
            set swapped 1
            break
        }
        if {!$swapped} break
        incr steps
        set latest [latest_top_flop]
    }
    puts [format "CLOCK latest top flop %.1f ps late at SS, %.1f ps after %d faster pad steps (at most %.1f ps)" \
        $before $latest $steps $limit]
    return $latest
}
