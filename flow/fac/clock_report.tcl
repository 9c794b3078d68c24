# CLOCK SINKS
proc flop_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend pins [$inst getName]/CLK }
    }
    return $pins
}

proc slice_clock_pins {} {
    set pins {}
    foreach inst [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]] {
        if {[regexp {^u_slice[0-7]$} $inst]} { lappend pins $inst/clk }
    }
    return $pins
}

# CLOCK LATENCY TABLE
# The arrival at each slice clock pin and the spread of the top flops at both corners, in ps.
proc report_clock_table {file} {
    set out [open $file w]
    puts $out [format "%-16s %10s %10s" pin slow fast]
    foreach pin [slice_clock_pins] {
        puts $out [format "%-16s %10.1f %10.1f" $pin [clock_arrival $pin slow] [clock_arrival $pin fast]]
    }
    foreach corner {slow fast} {
        set slice_times [lmap pin [slice_clock_pins] { clock_arrival $pin $corner }]
        set flop_times [lmap pin [flop_clock_pins] { clock_arrival $pin $corner }]
        foreach kind {slice_pins top_flops} times [list $slice_times $flop_times] {
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $out [format "%s_%s mean %.1f min %.1f max %.1f spread %.1f" $kind $corner $mean $low $high [expr {$high - $low}]]
        }
    }
    close $out
    puts [read [open $file]]
}
