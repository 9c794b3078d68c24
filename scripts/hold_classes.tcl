set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7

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

# The hold repair names each of its buffers hold followed by a number.
proc hold_buffer {inst} { regexp {^hold[0-9]+$} [$inst getName] }

proc endpoint_cell {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(SDFH|DFF|DHL|DLL|ICG)} [$master getName]]}
}

# ENDPOINTS
# Pins where the path through a hold buffer ends: register and clock gate inputs, memory and
# slice pins, and ports. The walk goes on through further hold buffers and through logic.
proc endpoints {net {depth 0}} {
    global visited
    if {$depth == 0} { array unset visited }
    if {$net eq "NULL" || $depth > 12 || [info exists visited($net)]} { return {} }
    set visited($net) 1
    set found {}
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} { lappend found [list port [$port getName]] }
    }
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[endpoint_cell $inst]} {
            lappend found [list [[$inst getMaster] getName] [[$pin getMTerm] getName] [$inst getName]]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend found {*}[endpoints [$output getNet] [expr {$depth + 1}]] }
        }
    }
    return $found
}

# The cell that drives a chain of hold buffers.
proc source_cell {inst} {
    while {[hold_buffer $inst]} {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} { return port }
        set inst [$driver getInst]
    }
    [$inst getMaster] getName
}

# CLASSES
# A buffer whose paths end in several classes counts in the first of this list.
set classes {
    scan_input   "scan flop SI pin"
    memory_input "memory input pin"
    slice_input  "slice input pin"
    slice_output "flop D pin, from a slice output (merge)"
    data_input   "flop D pin, other"
    gate_enable  "clock gate enable pin"
    output_port  "output port"
    other        "any other pin"
}
set counts [dict map {class text} $classes { list 0 0.0 }]

set total 0
set total_area 0.0
set unfollowed {}
foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} continue
    set kinds {}
    foreach end [endpoints [[$inst findITerm Y] getNet]] {
        lassign $end cell pin
        if {[string match SDFH* $cell] && $pin eq "SI"} {
            lappend kinds scan_input
        } elseif {[regexp {^(fakeram|fakeregfile)} $cell]} {
            lappend kinds memory_input
        } elseif {$cell eq "fac_slice"} {
            lappend kinds slice_input
        } elseif {[regexp {^(SDFH|DFF)} $cell] && $pin eq "D"} {
            lappend kinds [expr {[source_cell $inst] eq "fac_slice" ? "slice_output" : "data_input"}]
        } elseif {[string match ICG* $cell]} {
            lappend kinds gate_enable
        } elseif {$cell eq "port"} {
            lappend kinds output_port
        } else {
            lappend kinds other
        }
    }
    if {![llength $kinds]} {
        lappend unfollowed [$inst getName]
        continue
    }
    set class other
    foreach candidate [dict keys $classes] {
        if {$candidate in $kinds} {
            set class $candidate
            break
        }
    }
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    dict set counts $class [list [expr {[lindex [dict get $counts $class] 0] + 1}] [expr {[lindex [dict get $counts $class] 1] + $area}]]
    incr total
    set total_area [expr {$total_area + $area}]
}

# A buffer whose walk finds no end at all is a fault of the layout or of the walk, and is
# never counted as other.
if {[llength $unfollowed]} {
    error "hold buffers with no end within the walk: [llength $unfollowed] ([lrange $unfollowed 0 9])"
}

# REPORT
set report [open $::env(OUT) w]
puts $report "Hold buffers of $level in $::env(DEF)"
puts $report ""
puts $report [format "%-13s %7s %8s %10s  %s" class buffers share "area um2" "path ends at"]
dict for {class text} $classes {
    lassign [dict get $counts $class] count area
    puts $report [format "%-13s %7d %7.1f%% %10.2f  %s" $class $count [expr {$total ? 100.0 * $count / $total : 0.0}] $area $text]
}
puts $report [format "%-13s %7d %8s %10.2f" total $total "" $total_area]
close $report
puts [read [open $::env(OUT)]]
