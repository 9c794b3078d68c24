# CLOCK LATENCY BY INSTANCE
# Arrival of the rising clock at every sink of the flat design, from the extracted parasitics
# of both levels: the flops and memory clock pins of each slice instance and the top's flops.
# Each group's mean arrival must lie within 25 ps of its budget at SS, the largest late
# arrival within 600 ps and the spread of all arrivals within 100 ps. The table and the
# verdicts go to $OUT/clock_table.txt, last, so that a run that stops early leaves none.
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out
file delete -force $out/clock_table.txt

source scripts/flat_load.tcl

# BUDGET
# Insertion at SS from the clock pin, as the plan budgets it.
set slice_pin_budget 300.0
set budget [dict create \
    slice_pin $slice_pin_budget \
    slice_flops [expr {$slice_pin_budget + 230.0}] \
    slice_memories [expr {$slice_pin_budget + 210.0}] \
    top_flops 522.0]
set tolerance 25.0
set insertion_limit 600.0
set skew_limit 100.0

# SINKS
# A sink's arrival is taken midway between its early and late arrival, which differ by the
# derates. The late arrival counts for insertion.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { error "no clock arrival at [get_full_name $pin]" }
    list [expr {($early + $late) / 2.0}] $late
}

set groups {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set instance [expr {[regexp {^(u_slice[0-7])/} $name -> slice] ? "$slice flops" : "top flops"}]
    dict lappend groups $instance [arrival $pin]
}
set memories [get_cells -hierarchical -filter "ref_name =~ fake*"]
foreach pin [get_pins -of_objects $memories -filter "is_clock == 1"] {
    regexp {^(u_slice[0-7])/} [get_full_name $pin] -> slice
    dict lappend groups "$slice memories" [arrival $pin]
}
# A slice's clock pin is a hierarchical pin in the flat design, which carries no arrival, so
# the first cells inside the slice on its clock net stand for it.
for {set index 0} {$index < 8} {incr index} {
    set inside {}
    foreach pin [get_pins -quiet -of_objects [get_nets u_slice$index/clk] -filter "direction == input"] {
        if {[regexp "^u_slice$index/\[^/\]+/\[^/\]+\$" [get_full_name $pin]]} { lappend inside [get_full_name $pin] }
    }
    if {![llength $inside]} { error "no cell inside u_slice$index on its clock net" }
    foreach pin $inside { dict lappend groups "u_slice$index pin" [arrival [get_pins $pin]] }
    foreach kind {flops memories} {
        if {![dict exists $groups "u_slice$index $kind"]} { error "u_slice$index has no $kind clock pins" }
    }
}

# TABLE
set lines {}
set verdicts {}
set failed 0
set all_means {}
set all_late {}
lappend lines [format "%-20s %6s %8s %8s %8s %8s %8s %8s" group sinks budget mean min max spread offset]
foreach group [lsort -dictionary [dict keys $groups]] {
    set arrivals [dict get $groups $group]
    set means [lmap entry $arrivals { lindex $entry 0 }]
    set mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
    set least [tcl::mathfunc::min {*}$means]
    set most [tcl::mathfunc::max {*}$means]
    set kind [expr {$group eq "top flops" ? "top_flops" : "slice_[lindex $group 1]"}]
    set target [dict get $budget $kind]
    set offset [expr {$mean - $target}]
    lappend lines [format "%-20s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %+8.1f" \
        $group [llength $means] $target $mean $least $most [expr {$most - $least}] $offset]
    if {$corner eq "slow" && abs($offset) > $tolerance} {
        lappend verdicts [format "FAIL budget/%s: mean %.1f ps, %+.1f ps from the budget of %.1f ps (within %.1f)" $group $mean $offset $target $tolerance]
        set failed 1
    }
    if {$kind ne "slice_pin"} {
        lappend all_means {*}$means
        lappend all_late {*}[lmap entry $arrivals { lindex $entry 1 }]
    }
}

# WHOLE BLOCK
set insertion [tcl::mathfunc::max {*}$all_late]
set skew [expr {[tcl::mathfunc::max {*}$all_means] - [tcl::mathfunc::min {*}$all_means]}]
lappend lines "" [format "all sinks: %d, largest late arrival %.1f ps, spread %.1f ps" [llength $all_means] $insertion $skew]
if {$corner eq "slow"} {
    lappend verdicts [format "%s insertion: %.1f ps (at most %.0f)" [expr {$insertion <= $insertion_limit ? "PASS" : "FAIL"}] $insertion $insertion_limit]
    lappend verdicts [format "%s skew: %.1f ps over all sinks (at most %.0f)" [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}] $skew $skew_limit]
    if {$insertion > $insertion_limit || $skew > $skew_limit} { set failed 1 }
    if {![llength [lsearch -all -inline $verdicts "FAIL budget/*"]]} {
        lappend verdicts "PASS budget: every instance within $tolerance ps of its budget"
    }
    lappend lines "" {*}$verdicts
}

set file [open $out/clock_table.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$failed} { error "clock targets missed" }
