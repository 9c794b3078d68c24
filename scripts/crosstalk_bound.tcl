# CROSSTALK BOUND, ONE SESSION
# Flat timing of one mode at one corner, loaded as flat timing loads it, on the parasitics
# that TOP_SPEF and SLICE_SPEF give. STEP paths lists every path within WINDOW ps of failing
# with its class. STEP bound does that, then derates each stage of the clock tree by the
# capacitance ratios in TOP_NETS and SLICE_NETS and lists the paths again.
set mode $::env(MODE)
set corner $::env(CORNER)
set step $::env(STEP)
set out $::env(OUT)
set window $::env(WINDOW)
if {$step ni {paths bound}} { error "STEP $step is neither paths nor bound" }
if {$corner ni {slow fast}} { error "CORNER $corner is neither slow nor fast" }
file mkdir $out
file delete -force $out/summary.txt

source scripts/flat_load.tcl

# CLOCK TREE
# Each pin of the tree, from every register's and memory's clock pin up to the clk port, with
# its parent: the driver of its net for a load, the clock input of its cell for a driver. A net
# inside a slice that has no driver there is its port's, and goes on outside by the port's name.
proc slice_port {pin} {
    regexp {^u_slice[0-7]/[^/]+$} [get_full_name $pin]
}

proc driver_of {pin} {
    set net [get_nets -of_objects $pin]
    while 1 {
        foreach candidate [get_pins -quiet -of_objects $net] {
            if {[get_property $candidate direction] eq "output" && ![slice_port $candidate]} { return $candidate }
        }
        set name [get_full_name $net]
        if {[regexp {^(u_slice[0-7])/([^/]+)$} $name -> slice local]} {
            set port [get_pins -quiet $slice/$local]
            if {[llength $port] != 1} { error "clock net $name has no driver in $slice and no port of its name" }
            set net [get_nets -of_objects $port]
            continue
        }
        set ports [get_ports -quiet -of_objects $net]
        if {[llength $ports] == 1 && [get_full_name $ports] eq "clk"} { return "" }
        error "clock net $name has no driver"
    }
}

proc clock_input {pin} {
    set inputs {}
    foreach candidate [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
        if {[sta::is_clock $candidate]} { lappend inputs $candidate }
    }
    if {[llength $inputs] != 1} { error "[get_full_name $pin]: [llength $inputs] clock inputs on its cell" }
    lindex $inputs 0
}

set parent [dict create]
set objects [dict create]
foreach sink [all_registers -clock_pins] {
    set pin $sink
    set name [get_full_name $pin]
    while {![dict exists $parent $name]} {
        dict set objects $name $pin
        if {[get_property $pin direction] eq "output"} {
            set next [clock_input $pin]
        } else {
            set next [driver_of $pin]
        }
        if {$next eq ""} {
            dict set parent $name clk
            break
        }
        dict set parent $name [get_full_name $next]
        set pin $next
        set name [get_full_name $pin]
    }
}

# The nets that each driver of the tree (or the clk port) reaches, at both levels. A slice net
# stands for its eight instances.
set stage_nets [dict create]
dict for {name up} $parent {
    set pin [dict get $objects $name]
    if {[get_property $pin direction] eq "output"} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend stage_nets $up $net
    if {$up ne "clk" && [regexp {^u_slice} $net] && ![regexp {^u_slice} $up]} {
        dict lappend stage_nets $up [get_full_name [get_nets -of_objects [dict get $objects $up]]]
    }
}
set clock_nets {}
dict for {driver nets} $stage_nets {
    set nets [lsort -unique $nets]
    dict set stage_nets $driver $nets
    foreach net $nets {
        if {[regexp {^u_slice[0-7]/(.*)$} $net -> local]} {
            lappend clock_nets "slice $local"
        } else {
            lappend clock_nets "top $net"
        }
    }
}
set file [open $out/clock_nets.txt w]
puts $file [join [lsort -unique $clock_nets] \n]
close $file

# NET CAPACITANCE
# Each net's extracted ground and coupling capacitance in fF, the slice's for every instance.
set capacitance [dict create]
set unmatched 0
if {$step eq "bound"} {
    foreach {level name} [list top $::env(TOP_NETS) slice $::env(SLICE_NETS)] {
        set table [open $name]
        while {[gets $table line] >= 0} {
            if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]]
                    || ![string is double -strict [lindex $line 3]]} {
                error "$name: line '$line' not understood"
            }
            dict set capacitance $level [lindex $line 0] [lrange $line 2 3]
        }
        close $table
    }
}

proc net_capacitance {net} {
    global capacitance
    if {[regexp {^u_slice[0-7]/(.*)$} $net -> local]} {
        set level slice
        set net $local
    } else {
        set level top
    }
    if {![dict exists $capacitance $level $net]} { return "" }
    dict get $capacitance $level $net
}

# CLASSES
# A path takes the first class that fits. The slice ports that it crosses are the pins of a
# slice instance on the nets between two of its points that lie in different instances. The
# slices' reset runs beside the broadcast bus from the same registers, so it counts to it.
proc instance {name} {
    expr {[regexp {^(u_slice[0-7])/} $name -> slice] ? $slice : "top"}
}

proc crossings {pins} {
    set ports {}
    foreach from [lrange $pins 0 end-1] to [lrange $pins 1 end] {
        if {[instance [get_full_name $from]] eq [instance [get_full_name $to]]} continue
        foreach pin [list $from $to] {
            # A port's pin has no net.
            set net [get_nets -quiet -of_objects $pin]
            if {$net in {"" NULL}} continue
            foreach other [get_pins -quiet -of_objects $net] {
                if {[regexp {^u_slice[0-7]/([^/]+)$} [get_full_name $other] -> port]} { lappend ports $port }
            }
        }
    }
    lsort -unique $ports
}

proc classify {start end ports} {
    set ends [list $start $end]
    if {[regexp {/SI$} $end] || [lsearch -regexp $ports {^scan_(in|out)}] >= 0
            || [lsearch -regexp $ends {^scan_(in|out)\[}] >= 0} {
        return scan
    }
    if {[lsearch -regexp $ports {^(bc_|rst_n)}] >= 0 || [lsearch -regexp $ends {^u_bcast_}] >= 0} { return broadcast }
    if {[lsearch -regexp $ends {^exp_}] >= 0} { return export }
    if {[lsearch -regexp $ports {^ex_(valid|ready|data)}] >= 0 || [lsearch -regexp $ends {^u_merge\.}] >= 0} { return merge }
    if {[instance $start] ne "top" && [instance $start] eq [instance $end] && ![llength $ports]} { return slice }
    return other
}

# Setup is bounded at SS and hold at FF. One line a path: check, slack, class, start, end, the
# extracted coupling capacitance of the nets on it in fF, and the slice ports crossed. A listing
# that reaches $count paths is cut, and its last line says so with the largest slack listed.
set count 20000
proc list_paths {file} {
    global window count unmatched step corner
    set listing [open $file w]
    foreach {check delay} [dict get {slow {setup max} fast {hold min}} $corner] {
        set ends [find_timing_paths -path_delay $delay -slack_max $window -group_path_count $count -endpoint_path_count 1]
        foreach path_end $ends {
            set pins {}
            set coupling 0.0
            set nets [dict create]
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                lappend pins $pin
                set net [get_nets -quiet -of_objects $pin]
                if {$net ni {"" NULL}} { dict set nets [get_full_name $net] $net }
            }
            if {$step eq "bound"} {
                foreach net [lsort [dict keys $nets]] {
                    set values [net_capacitance $net]
                    if {$values eq ""} {
                        # A net that nothing loads has no wire, and the extraction writes nothing
                        # for it: an FAx1 whose CON output drives nothing still has its paths to
                        # SN run through CON. Any other net missing from the tables is an error.
                        set loads [get_pins -quiet -of_objects [dict get $nets $net] -filter "direction != output"]
                        if {[llength $loads] == 0} continue
                        incr unmatched
                    } else {
                        set coupling [expr {$coupling + [lindex $values 1]}]
                    }
                }
                set coupling [format %.1f $coupling]
            } else {
                set coupling -
            }
            set start [get_full_name [lindex $pins 0]]
            set end [get_full_name [get_property $path_end endpoint]]
            set ports [crossings $pins]
            puts $listing [format "%s %.2f %s %s %s %s %s" $check [get_property $path_end slack] \
                [classify $start $end $ports] $start $end $coupling [join [concat - $ports] ,]]
        }
        if {[llength $ends] >= $count} {
            puts $listing [format "%s cut %.2f" $check [get_property [lindex $ends end] slack]]
        }
    }
    close $listing
}

list_paths $out/paths.txt

# CLOCK STAGES
# Each driver of the tree and the nets that it drives take the ratio of their capacitance with
# the nets' coupling counted as nothing (early) and twice (late) to that with it counted once.
# The pins' own capacitance is left out, which makes both ratios wider than the delays' own.
# These derates replace the flat design's 5%, so it is carried over.
set stages 0
set ratios {}
if {$step eq "bound"} {
    dict for {driver nets} $stage_nets {
        set ground 0.0
        set coupling 0.0
        foreach net $nets {
            set values [net_capacitance $net]
            if {$values eq ""} { error "clock net $net has no capacitance in the tables" }
            lassign $values net_ground net_coupling
            set ground [expr {$ground + $net_ground}]
            set coupling [expr {$coupling + $net_coupling}]
        }
        if {$ground + $coupling <= 0} { error "clock nets $nets have no capacitance" }
        set early [expr {$ground / ($ground + $coupling)}]
        set late [expr {($ground + 2 * $coupling) / ($ground + $coupling)}]
        lappend ratios $early $late
        set_timing_derate -early -clock -net_delay [expr {0.95 * $early}] [get_nets $nets]
        set_timing_derate -late -clock -net_delay [expr {1.05 * $late}] [get_nets $nets]
        if {$driver ne "clk"} {
            set cell [get_cells -of_objects [dict get $objects $driver]]
            set_timing_derate -early -clock -cell_delay [expr {0.95 * $early}] $cell
            set_timing_derate -late -clock -cell_delay [expr {1.05 * $late}] $cell
        }
        incr stages
    }
    list_paths $out/paths_clock.txt
}

# SUMMARY
set summary [open $out/summary.txt w]
puts $summary [format "CROSSTALK %s %s %s setup_wns_ps %.1f hold_wns_ps %.1f clock_pins %d window_ps %s unmatched_nets %d" \
    $mode $corner $step [sta::worst_slack -max] [sta::worst_slack -min] [dict size $parent] $window $unmatched]
if {$step eq "bound"} {
    puts $summary [format "CROSSTALK %s %s clock stages %d early_min %.3f late_max %.3f" $mode $corner $stages \
        [tcl::mathfunc::min {*}$ratios] [tcl::mathfunc::max {*}$ratios]]
}
close $summary
puts [read [open $out/summary.txt]]
