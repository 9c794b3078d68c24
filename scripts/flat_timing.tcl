# FLAT TIMING ACROSS BOTH LEVELS
# One mode at one corner a session: the top's and the slice's routed netlists linked flat,
# the top's parasitics and the slice's for each of the eight instances, and the top's
# constraints of the mode. Writes the worst setup and hold slack to $OUT/summary.txt, last,
# so that a run that stops early leaves no summary.
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out
file delete -force $out/summary.txt

source scripts/flat_load.tcl

# REPORTS
report_parasitic_annotation -report_unannotated > $out/annotation.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $out/setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $out/hold.txt

# Every driver of a loaded net, at both levels, must carry parasitics. Drivers whose net has no
# load, such as an unused carry output of a full adder, have nothing to annotate.
set text [read [open $out/annotation.txt]]
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "annotation report not understood"
}
set unannotated $partial
foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
    if {[llength $loads]} { incr unannotated }
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
set summary [open $out/summary.txt w]
puts $summary [format "FLAT %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f unannotated %d" \
    $mode $corner $setup $setup_tns $hold $hold_tns $unannotated]
close $summary
puts [read [open $out/summary.txt]]
