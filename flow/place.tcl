source flow/load.tcl
source flow/scan_stitch.tcl
open_stage pdn

set_routing_layers -signal M2-M6 -clock M4-M6

# GLOBAL PLACEMENT
# A first placement gives the flops their places, then the scan chains are stitched by
# location and the placement goes on from there with the chains in.
global_placement -timing_driven -density 0.6
stitch_scan_chains [llength [get_ports scan_in*]]
global_placement -timing_driven -incremental -density 0.6

# PORTS AND ELECTRICAL REPAIR
# Scan enable is under case analysis in the functional constraints, and it still needs its tree.
# It switches in shift, so it is freed for the port buffers, which skip a constant input.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -buffer_cell BUFx3_ASAP7_75t_R
set_case_analysis 0 [get_ports scan_en]
repair_design_with_constants

# New buffers join the supply nets.
global_connect

save_stage place

# REPORTS
estimate_parasitics -placement
set reports $build/place/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area > $reports/area.txt

set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set summary [open $reports/summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary "cells $cells"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $area / [$core area]}]]
close $summary
puts [read [open $reports/summary.txt]]

# IR DROP ESTIMATE
# Taken on a legalized copy that is not saved. The memories draw the specification's power,
# the cells that of the default activity, and the supplies are fed over the M6 straps.
detailed_placement
estimate_parasitics -placement
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_64x256   { set_pdnsim_inst_power -inst [$inst getName] -power 3.0e-3 }
        fakeregfile_64x64 { set_pdnsim_inst_power -inst [$inst getName] -power 1.5e-3 }
    }
}
set supply 0.63
set summary [open $reports/summary.txt a]
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $reports/ir_$net.csv
    set worst 0.0
    set voltages [open $reports/ir_$net.csv]
    gets $voltages
    while {[gets $voltages line] >= 0} {
        set voltage [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        if {$drop > $worst} { set worst $drop }
    }
    close $voltages
    puts $summary [format "ir_drop_%s_pct %.2f" [string tolower $net] [expr {100.0 * $worst / $supply}]]
}
close $summary
