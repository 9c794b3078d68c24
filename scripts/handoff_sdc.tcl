set platform $::env(FLOW_HOME)/platforms/asap7
set kit [dict get {slow SS typical TT fast FF} $::env(CORNER)]
set step $::env(STEP)
set shipped $::env(SHIPPED_SDC)
set slacks $::env(SLACKS)

# CELL VIEWS
set dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
foreach vt {RVT LVT SLVT} {
    dict for {group date} $dates {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
}
foreach memory {fakeram7_64x256 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$memory.lib
}
if {[info exists ::env(SLICE_LIB)]} {
    read_liberty $::env(SLICE_LIB)
}

# ROUTED DESIGN
# The constraints are written on the layout with the slices as blocks, as sign-off times it, so
# that the mean arrival counts the same registers. The check can also read the netlist alone.
if {[info exists ::env(DEF)]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach memory {fakeram7_64x256 fakeregfile_64x64} {
        read_lef $platform/lef/$memory.lef
    }
    if {[info exists ::env(SLICE_LEF)]} {
        read_lef $::env(SLICE_LEF)
    }
    read_def $::env(DEF)
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
}
read_spef $::env(SPEF)

# Worst setup and hold slack through each port but the clock, in ps.
proc write_slacks {file} {
    set lines {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        lappend lines "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
    }
    set channel [open $file w]
    puts $channel [join [lsort $lines] \n]
    close $channel
}

# CHECK OF THE WRITTEN CONSTRAINTS
# The written file alone on the same layout must give every port the slack that the flow's
# constraints gave it.
if {$step eq "check"} {
    read_sdc $shipped
    write_slacks $slacks.shipped
    set flow {}
    foreach line [split [string trim [read [open $slacks]]] \n] {
        dict set flow [lindex $line 0] [lrange $line 1 2]
    }
    set largest 0.0
    foreach line [split [string trim [read [open $slacks.shipped]]] \n] {
        lassign $line port late early
        foreach written [list $late $early] given [dict get $flow $port] {
            if {$written eq $given} continue
            if {![string is double -strict $written] || ![string is double -strict $given]} {
                error "$port: $given with the flow's constraints, $written with [file tail $shipped]"
            }
            set largest [expr {max($largest, abs($written - $given))}]
        }
    }
    puts [format "SDC CHECK %s: largest port slack difference %.2f ps over %d ports" \
        [file tail $shipped] $largest [dict size $flow]]
    if {$largest > 0.1} { error "[file tail $shipped] moves a port slack by [format %.2f $largest] ps" }
    exit
}

# FLOW CONSTRAINTS
# Each port delay and path delay is recorded with the file and line that gave it. The files are
# sourced here rather than read with read_sdc, so that every command knows its line. The timer
# reads its caller's command as a list, hence eval.
set recorded {}
foreach command {set_input_delay set_output_delay set_max_delay set_min_delay} {
    rename $command flow_$command
    proc $command {args} [string map [list COMMAND $command] {
        set frame [info frame -1]
        if {[dict exists $frame file]} {
            dict lappend ::recorded [file normalize [dict get $frame file]]:[dict get $frame line] [list COMMAND $args]
        }
        eval [linsert $args 0 flow_COMMAND]
    }]
}
set ::clock_tree_built 1
uplevel #0 [list source $::env(SDC)]
write_slacks $slacks

# Options of the recorded commands, as {option value}, and their positional words.
proc options {arguments} {
    set found {}
    set words {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in {-clock -reference_pin -from -to -through -rise_from -rise_to -fall_from -fall_to -comment}} {
            dict set found $word [lindex $arguments [incr index]]
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            dict set found $word 1
        } else {
            lappend words $word
        }
    }
    list $found $words
}

# REFERENCE ARRIVALS
# The flow counts each delay from the rising clock at one register, the one nearest the mean.
# The timer takes that register's late arrival for every -max delay and its early arrival for
# every -min delay.
set resolved {}
set shifts {}
set reference {}
dict for {place calls} $recorded {
    if {[llength $calls] != 1} { error "$place gives [llength $calls] constraints" }
    lassign [lindex $calls 0] command arguments
    if {$command ni {set_input_delay set_output_delay}} continue
    lassign [options $arguments] found words
    set side [expr {[dict exists $found -max] ? "-max" : "-min"}]
    if {![dict exists $found -reference_pin] || [dict exists $found -max] == [dict exists $found -min]} {
        error "$place: a reference pin and one of -max and -min are expected: $arguments"
    }
    set pin [dict get $found -reference_pin]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set arrival [expr {$side eq "-max" ? $late : $early}]
    set delay [lindex $words 0]
    if {$command eq "set_input_delay"} {
        set value [expr {$delay + $arrival}]
    } else {
        set value [expr {$delay - $arrival}]
        foreach port [lindex $words 1] { dict set shifts [get_full_name $port] $side $arrival }
    }
    dict set resolved $place [list $side [format %.1f $value] [dict get $found -clock]]
    lappend reference [list [get_full_name $pin] $early $late]
}

# PATH DELAYS TO OUTPUTS
# Under -ignore_clock_latency the timer takes an output delay without its reference arrival,
# which the written number holds. The bound to such an output is lowered by that arrival.
dict for {place calls} $recorded {
    lassign [lindex $calls 0] command arguments
    if {$command ni {set_max_delay set_min_delay}} continue
    lassign [options $arguments] found words
    if {![dict exists $found -ignore_clock_latency] || ![dict exists $found -to]} continue
    set side [expr {$command eq "set_max_delay" ? "-max" : "-min"}]
    set arrivals [lsort -unique [lmap object [dict get $found -to] {
        set name [get_full_name $object]
        expr {[dict exists $shifts $name $side] ? [dict get $shifts $name $side] : 0.0}
    }]]
    if {[llength $arrivals] != 1} { error "$place: the endpoints' output delays count from different arrivals" }
    if {$arrivals == 0.0} continue
    dict set resolved $place [list {} [format %.1f [expr {[lindex $words 0] - $arrivals}]] $arrivals]
}

# Start and end of each word of a command line, brackets and braces kept whole.
proc words {line} {
    set found {}
    set depth 0
    set start -1
    for {set index 0} {$index <= [string length $line]} {incr index} {
        set char [string index $line $index]
        if {$char in {[ \{}} { incr depth }
        if {$char in {] \}}} { incr depth -1 }
        if {$depth == 0 && ($char eq "" || [string is space $char])} {
            if {$start >= 0} { lappend found [list $start [expr {$index - 1}]] }
            set start -1
        } elseif {$start < 0} {
            set start $index
        }
    }
    return $found
}

# STANDALONE TEXT
# The flow's files line by line, the project's own sourced files in place. The helper goes,
# each delay line takes its number, and values that the flow computes become numbers.
set mean [mean_clock_arrival clk]
set text {}

proc copy_file {file} {
    global text resolved
    set path [file normalize $file]
    set lines [split [string trimright [read [open $file]] \n] \n]
    set number 0
    foreach line $lines {
        incr number
        if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} {
            if {![string match /opt/* $sourced]} { copy_file $sourced }
            continue
        }
        if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s+(\w+)\]} $line -> clock]} {
            lappend text __ARRIVAL__ "set_propagated_clock \[get_clocks $clock\]"
            continue
        }
        if {[regexp {^\s*set\s+(\w+)\s+\[(expr|get_property)\s} $line -> name]
                && [string is double -strict [set ::$name]]} {
            regsub {\[.*\]} $line [format %g [set ::$name]] line
        }
        if {[dict exists $resolved $path:$number]} {
            lassign [dict get $resolved $path:$number] side value clock
            if {$side eq ""} {
                lappend text [format "# The output delays at these ends hold the clock arrival, %.1f ps, which the timer" $clock] \
                    "# leaves out under -ignore_clock_latency, so the bound is lowered by as much."
            }
            if {$side ne ""} {
                if {![regsub {\{\*\}\$\w+} $line "-clock $clock" line]
                        || ![regsub -- "$side\\s+\\S+" $line "$side $value" line]} {
                    error "$file:$number not understood: $line"
                }
            } else {
                foreach word [lrange [words $line] 1 end] {
                    set text_word [string range $line {*}$word]
                    if {[string match -* $text_word]} {
                        set skip [expr {$text_word in {-from -to -through -comment}}]
                        continue
                    }
                    if {$skip} { set skip 0; continue }
                    set line [string replace $line {*}$word $value]
                    break
                }
            }
        }
        if {[regexp {\{\*\}\$|at_mean_arrival|/opt/} $line]} {
            error "$file:$number still needs the helper: $line"
        }
        lappend text $line
    }
}
copy_file $::env(SDC)

set reference [lsort -unique $reference]
if {[llength $reference] != 1} { error "the delays count from several registers: $reference" }
lassign [lindex $reference 0] pin early late
set arrival [format [join {
    "# The clock is propagated, and each delay is a number from its edge at the clk port. The"
    "# budgets count from the mean clock arrival at the registers, %.1f ps at %s on the routed"
    "# tree. As in the flow, the arrival is that of the register nearest the mean,"
    "# %s,"
    "# %.1f ps late for -max delays and %.1f ps early for -min delays. Each input delay is its"
    "# budget plus that arrival, and each output delay its budget less it."
} \n] $mean $kit $pin $late $early]
set text [string map [list __ARRIVAL__ $arrival] [join $text \n]]

file mkdir [file dirname $shipped]
set channel [open $shipped w]
puts $channel $text
close $channel
