# Cells between the ports and the registers, memories or ties next to them: forward from each
# input but the clock, backward from each output. Registers and memories end a walk.
proc port_path_cells {} {
    set cells [dict create]
    set seen [dict create]
    set front {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ne "clk"} { lappend front [list [get_nets -of_objects $port] input] }
    }
    foreach port [all_outputs] { lappend front [list [get_nets -of_objects $port] output] }
    while {[llength $front]} {
        lassign [lindex $front end] net side
        set front [lrange $front 0 end-1]
        set key "[get_full_name $net] $side"
        if {[dict exists $seen $key]} continue
        dict set seen $key 1
        set toward [expr {$side eq "input" ? "input" : "output"}]
        set away [expr {$side eq "input" ? "output" : "input"}]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == $toward"] {
            set cell [get_cells -of_objects $pin]
            dict set cells [get_full_name $cell] 1
            if {[regexp {^(SDFH|DFF|ICG|TIE|fake)} [get_property $cell ref_name]]} continue
            foreach next [get_pins -of_objects $cell -filter "direction == $away"] {
                set next_net [get_nets -quiet -of_objects $next]
                if {$next_net ne ""} { lappend front [list $next_net $side] }
            }
        }
    }
    return [get_cells [dict keys $cells]]
}
