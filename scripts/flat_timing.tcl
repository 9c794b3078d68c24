# FLAT TIMING ACROSS BOTH LEVELS
# One mode at one corner a session: the top's and the slice's routed netlists linked flat,
# the top's parasitics and the slice's for each of the eight instances, and the top's
# constraints of the mode. Writes the worst setup and hold slack to $OUT/summary.txt, last,
# so that a run that stops early leaves no summary.
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set kit [dict get {slow SS fast FF} $corner]
file mkdir $out
file delete -force $out/summary.txt

foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDC} {
    if {![file exists $::env($name)]} { error "$name: $::env($name) is missing" }
}

# LIBRARIES
set dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
foreach vt {RVT LVT SLVT} {
    dict for {group date} $dates {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
}
# The memories have a typical view only, which stands for every corner.
foreach memory {fakeram7_64x256 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$memory.lib
}

# NETLISTS
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design fac

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach index {0 1 2 3 4 5 6 7} {
    read_spef -path u_slice$index $::env(SLICE_SPEF)
}

# CONSTRAINTS
# The top's constraints of the mode, on the built tree. The memories take 10% derates, since
# their view is typical only, as in the slice's own constraints.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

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
