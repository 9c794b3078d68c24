# Nets from the ex_valid register to its port, found from the port back to the register.
proc export_valid_nets {} {
    set nets {}
    set net [get_nets -of_objects [get_ports ex_valid]]
    while {1} {
        lappend nets $net
        set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        if {[string match SDFH* [get_property $cell ref_name]]} { return $nets }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        if {[llength $net] != 1} { error "ex_valid path: [get_full_name $cell] has [llength $net] input nets" }
    }
}
