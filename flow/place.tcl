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

# TIES OF THE MEMORIES
# Each memory's write mask is held high. The electrical repair gives every mask pin a tie cell
# of its own, 511 in all and 22 um2 of a core that the frozen outline fixes. The ties of
# neighbouring mask pins of one memory are merged, eight pins to a tie, the one nearest
# their middle kept.
proc share_memory_ties {pins_per_tie} {
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set net NULL
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} { set net [$pin getNet] }
        }
        if {$net eq "NULL"} continue
        set loads {}
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} { lappend loads $pin }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
        set load [lindex $loads 0]
        if {![[[$load getInst] getMaster] isBlock]} continue
        set key [[$load getInst] getName],[[$inst getMaster] getName]
        lassign [$load getAvgXY] found x y
        dict lappend groups $key [list $inst $net $load $x $y]
    }
    set removed 0
    dict for {key ties} $groups {
        set ties [lsort -real -index 4 [lsort -real -index 3 $ties]]
        for {set first 0} {$first < [llength $ties]} {incr first $pins_per_tie} {
            set group [lrange $ties $first [expr {$first + $pins_per_tie - 1}]]
            lassign [lindex $group [expr {[llength $group] / 2}]] keep keep_net
            foreach tie $group {
                lassign $tie inst net load
                if {$inst eq $keep} continue
                $load disconnect
                $load connect $keep_net
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
            }
        }
    }
    puts "TIES $removed tie cells merged into those of neighbouring pins, [dict size $groups] memories"
}
share_memory_ties 8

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
