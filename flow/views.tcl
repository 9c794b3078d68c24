# CORNERS names one corner: with several loaded, every view gets the slow clock-to-output,
# which hides hold misses at the top.
source flow/corners.tcl
if {$design eq "fac"} {
    source flow/fac/slice.tcl
}
set kit [dict get $kit_corner $corners]
set views $::env(VIEWS)
set ::clock_tree_built 1
# VIEW_DB and VIEW_SPEF name a routed top that another stage wrote, such as an ECO's.
read_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build/final/$design.odb"}]

# CONSTRAINTS WITHOUT PORT DRIVERS
# A driving cell on the clock port would be counted into every arc of the model (25 ps on
# this kit), so the views are written with no driving cell on any port.
rename set_driving_cell set_driving_cell_in_flow
proc set_driving_cell {args} {}
read_sdc $::env(FLOW_SDC)
rename set_driving_cell {}
rename set_driving_cell_in_flow set_driving_cell

# SCAN PATHS
# The top's functional constraints leave the scan ports untimed, but its model must keep their
# checks and arcs, because the processor times scan shift with the same model.
unset_path_exceptions -from [get_ports -quiet {scan_in[*]}]
unset_path_exceptions -to [get_ports -quiet {scan_out[*]}]

# SCAN ENABLE
# The functional constraints hold scan_en at 0, which leaves it out of the model. The tester
# switches it at the shift clock, so the models keep its setup and hold to every pin it reaches.
unset_case_analysis [get_ports scan_en]

# PARASITICS
# The routed design's extraction, which fill does not change. The top's comes from its ECO.
set routed [expr {$design eq "fac" ? "eco" : "route"}]
read_spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$build/$routed/$design.spef"}]

# VIEWS
# The inputs of a gate that share a signal are timed one by one, as sign-off's timer does. The
# router's own reading takes them as switching together, which gives the slice pins more hold.
time_inputs_as_signoff
# VIEW_NAME names a further view of the corner, such as the slice's at the crosstalk bound from
# the parasitics that VIEW_SPEF gives. Its library and file take the name, and it comes
# without an abstract.
set name [expr {[info exists ::env(VIEW_NAME)] ? "_$::env(VIEW_NAME)" : ""}]
file mkdir $views
if {$kit eq "SS" && $name eq ""} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
write_timing_model -library_name ${design}_$kit$name $views/${design}_$kit$name.lib
report_clock_latency > $views/${design}_$kit$name.latency.txt
