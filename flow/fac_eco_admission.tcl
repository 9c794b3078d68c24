source flow/corners.tcl
source flow/fac/slice.tcl
source flow/fac/clock_report.tcl
source flow/faster_cells.tcl
source flow/crosstalk_space.tcl
source flow/crosstalk_drive.tcl
set ::clock_tree_built 1
set reports $build/eco_admission/reports
file mkdir $reports

# RELEASED LAYOUT
# The start is the routed top before the ECO (in release 1.2 the database that sign-off of
# release 1.1 read), with the extraction of its routed wires. Fill changes no net, so that
# extraction stands for the final database.
read_db $::env(RELEASED)/final/$design.odb
source $platform/setRC.tcl
read_spef $::env(RELEASED)/eco/$design.spef
read_sdc $::env(FLOW_SDC)

# ADMIT REGISTER BEFORE
set admit [get_pins {u_admit.admit$_DFF_P_/D}]
report_checks -to $admit -path_delay max -scene slow -fields {slew cap fanout} -digits 1 > $reports/admit_setup_before.txt
report_checks -to $admit -path_delay min -scene fast -digits 1 > $reports/admit_hold_before.txt
report_checks -path_delay max -scene slow -group_path_count 5 -digits 1 > $reports/setup_before.txt
foreach corner {slow fast} {
    puts [format "BEFORE %s setup_wns_ps %.1f hold_wns_ps %.1f" $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}

# SATURATED FLAG
# The flag is the product's compare with 2^24 - 1, mapped alone from eco/ and read here cell
# by cell. Its inputs are the QN pins of the t1_sum and t1_carry registers, which hold the
# complement of the product's two rows, so the flag's ports are named sum_n and carry_n.
set block [ord::get_db_block]
set tech_db [ord::get_db]
set flop [$block findInst {u_admit.admit$_DFF_P_}]
set d_pin [$flop findITerm D]
set old_next [$d_pin getNet]

proc register_output {row bit} {
    global block
    foreach name [list "u_admit.$row\\\[$bit\\\]\$_DFF_P_" "u_admit.$row\[$bit\]\$_DFF_P_"] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { return [[$inst findITerm QN] getNet] }
    }
    error "no register u_admit.$row\[$bit\]"
}

set netlist [read [open $::env(ECO_FLAG_NETLIST)]]
set nets [dict create]
set registers [dict create]
set added {}
foreach {cell master name pins} [regexp -all -inline {\n\s+(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $netlist] {
    set inst [odb::dbInst_create $block [$tech_db findMaster $master] eco_admit[string trim $name _]]
    lappend added $inst
    foreach {connection pin signal} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
        set signal [string trim $signal]
        if {[regexp {^sum_n\[(\d+)\]$} $signal -> bit]} {
            set net [register_output t1_sum $bit]
            dict set registers $signal $net
        } elseif {[regexp {^carry_n\[(\d+)\]$} $signal -> bit]} {
            set net [register_output t1_carry $bit]
            dict set registers $signal $net
        } else {
            if {![dict exists $nets $signal]} {
                dict set nets $signal [odb::dbNet_create $block eco_admit_[string trim $signal _]]
            }
            set net [dict get $nets $signal]
        }
        [$inst findITerm $pin] connect $net
    }
}
if {![dict exists $nets saturated]} { error "the flag netlist drives no saturated output" }

# OR OF THE FLAG INTO THE ADMIT DECISION
# The OR sits last, at the register, because the flag settles well before the compare.
set or_gate [odb::dbInst_create $block [$tech_db findMaster OR2x2_ASAP7_75t_R] eco_admit_or]
lappend added $or_gate
set new_next [odb::dbNet_create $block eco_admit_next]
$d_pin disconnect
[$or_gate findITerm A] connect $old_next
[$or_gate findITerm B] connect [dict get $nets saturated]
[$or_gate findITerm Y] connect $new_next
$d_pin connect $new_next
puts "ECO cells added [llength $added]"

# PLACEMENT BESIDE THE ADMIT REGISTER
# Every start cell is locked, so that the legalizer moves only the new gates. Fill comes out
# first and goes back after, and the rows over the slices are taken away meanwhile, because
# the legalizer would otherwise use them.
remove_fillers
set slice_rows {}
foreach row [$block getRows] {
    if {![string match SLICE_ROW_* [$row getName]]} continue
    set origin [$row getOrigin]
    lappend slice_rows [list [$row getName] [$row getSite] {*}$origin [$row getOrient] [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
}
set held {}
foreach inst [$block getInsts] {
    if {$inst in $added} continue
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
}
set location [$flop getLocation]
foreach inst $added {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}
detailed_placement

# NEIGHBOURS
# The flag loads the register outputs of the product and the OR adds a stage at the admit
# register, whose path starts 30 ps inside the clock. The failing paths are mended by sizing
# their own cells, timed on the released extraction with estimates for the new nets alone.
# Those estimates read the new wires about 70 ps short at the admit register, hence the margin.
# Global-route estimates for every net read 98 failing endpoints and drew a hold repair of
# 700 buffers, so they are not used here. A cell that changes size is released from the
# lock, so that the legalizer can fit it.
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental
repair_failing_setup 60

# The flag's wires load the product registers' outputs, which start the admit register's
# worst paths. The repair does not size flops, so every such register with less than 40 ps
# of setup slack takes the strongest scan flop of the kit in its own flavour. (Release 1.2
# took the RVT one for every flavour; on the layout of release 1.3, whose product registers
# are mostly LVT, that made the paths into them miss by up to 23.3 ps.) The larger flop has
# a longer setup time and its D pin a larger load, so the paths into the changed registers
# are sized again as above. Before routing, these paths read up to 32 ps better than on the
# routed extraction (+22.1 against -9.8 ps into t1_sum[16], where the last full adder drives
# the larger D pin), so what they still miss is mended after routing (FASTER CELLS below).
foreach net [dict values $registers] {
    set flop_pin [lindex [lmap pin [$net getITerms] {expr {[[$pin getMTerm] getName] eq "QN" ? $pin : [continue]}}] 0]
    set register [$flop_pin getInst]
    set slack [get_property [get_pins [$register getName]/QN] slack_max]
    set flavour [lindex [split [[$register getMaster] getName] _] end]
    set strong [$tech_db findMaster SDFHx4_ASAP7_75t_$flavour]
    if {$strong eq "NULL"} { error "no SDFHx4 of flavour $flavour" }
    if {$slack < 40 && [[$register getMaster] getName] ne [$strong getName]} {
        $register swapMaster $strong
    }
}
repair_failing_setup 60
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        if {$inst ni $added} { lappend added $inst }
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend resized $inst
        $inst setPlacementStatus PLACED
    }
}
puts "ECO cells resized [llength $resized], cells added [llength $added]"
detailed_placement
foreach entry $held {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
foreach row $slice_rows {
    lassign $row name site x y orient count spacing
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $spacing
}
global_connect
check_placement

# INCREMENTAL ROUTE
# Only the nets whose pins changed lose their wires: the old compare output, the register
# outputs that now also feed the flag, and the new nets.
set touched [list $old_next $new_next {*}[dict values $nets]]
foreach inst [concat $added $resized] {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $touched} { lappend touched $net }
    }
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/drc.rpt
check_antennas -report_file $reports/antenna.txt
puts "ECO nets rerouted [llength $touched]"
set list [open $reports/nets_rerouted.txt w]
foreach net $touched { puts $list [$net getName] }
close $list
set list [open $reports/cells_changed.txt w]
foreach inst $added { puts $list "added [$inst getName] [[$inst getMaster] getName]" }
foreach inst $resized { puts $list "resized [$inst getName] [dict get $masters [$inst getName]] [[$inst getMaster] getName]" }
close $list

save_stage eco_admission

# EXTRACTED TIMING AFTER
extract_routed $build/eco_admission/$design.def $build/eco_admission/$design.spef

# SCAN ENABLE SLEW
# The incremental route moves neighbours of the new wires. On the release 1.3 top it lengthened
# the scan_en leaf net of u_config and u_ingress, which runs through the ECO's region, so that
# 45 SE pins were over the slew limit at SS (345 ps against 320). As in the top's route and
# ECO stages, the electrical repair then runs with scan_en free and a margin of 20% on the
# routed extraction. The start cells are locked and kept from changing, so that only its new
# buffers are legalized, and the nets of the new buffers are routed in place.
unset_case_analysis [get_ports scan_en]
set slew_pins [sta::max_slew_violation_count]
puts "ECO slew pins over the limit with scan_en free: $slew_pins"
if {$slew_pins} {
    remove_fillers
    set slice_rows {}
    foreach row [$block getRows] {
        if {![string match SLICE_ROW_* [$row getName]]} continue
        set origin [$row getOrigin]
        lappend slice_rows [list [$row getName] [$row getSite] {*}$origin [$row getOrient] [$row getSiteCount] [$row getSpacing]]
        odb::dbRow_destroy $row
    }
    set before [dict create]
    set held {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
        lappend held [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
        $inst setDoNotTouch 1
    }
    global_route -start_incremental
    repair_design -slew_margin 20
    set buffers {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} { lappend buffers $inst }
    }
    detailed_placement
    foreach entry $held {
        [lindex $entry 0] setDoNotTouch 0
        [lindex $entry 0] setPlacementStatus [lindex $entry 1]
    }
    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    foreach row $slice_rows {
        lassign $row name site x y orient count spacing
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $spacing
    }
    global_connect
    check_placement
    set slew_nets {}
    foreach inst $buffers {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $slew_nets} { lappend slew_nets $net }
        }
    }
    foreach net $slew_nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $reports/congestion_slew.rpt
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/drc.rpt
    puts "ECO slew buffers [llength $buffers], nets routed again [llength $slew_nets]"
    set list [open $reports/cells_changed.txt a]
    foreach inst $buffers { puts $list "added [$inst getName] [[$inst getMaster] getName]" }
    close $list
    save_stage eco_admission
    extract_routed $build/eco_admission/$design.def $build/eco_admission/$design.spef
    puts "ECO slew pins over the limit after the repair: [sta::max_slew_violation_count]"
}
set_case_analysis 0 [get_ports scan_en]

# FASTER CELLS
# Every path within 5 ps of failing setup on the routed extraction (before the ECO the top's
# worst was +25.5 ps, so only the ECO's paths are there) has its combinational cells take
# SLVT in place (flow/faster_cells.tcl). The same follows at the crosstalk bound, as the top's
# ECO stage does it: on the first layout of release 1.3 the ECO's paths missed the bound by
# up to 37.8 ps (the admit register, and the product registers' inputs), where the top had met
# it by 10 ps before the ECO. Each round takes the worst path of each endpoint only, and the
# admit register's many paths took more than the four rounds of the top's stage, so this one
# has eight. The wires stay as routed, so the extraction stands, and the stage is saved again
# with the new cells.
set faster [speed_paths 5 20 4 $reports/faster_cells.txt "ECO faster cells"]
incr faster [speed_crosstalk_misses eco_admission top $build/eco_admission/$design.spef 10.0 20.0 8]
read_spef -corner slow $build/eco_admission/$design.spef
if {$faster} {
    save_stage eco_admission
    # The extraction stands for the saved DEF, whose wires did not change: make reads its date.
    file mtime $build/eco_admission/$design.spef [clock seconds]
}
report_checks -to $admit -path_delay max -scene slow -fields {slew cap fanout} -digits 1 > $reports/admit_setup_after.txt
report_checks -to $admit -path_delay min -scene fast -digits 1 > $reports/admit_hold_after.txt
report_checks -to [get_pins eco_admit_or/B] -path_delay max -scene slow -digits 1 > $reports/flag_setup_after.txt
foreach corner {slow fast} {
    puts [format "AFTER %s setup_wns_ps %.1f hold_wns_ps %.1f" $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
report_stage eco_admission
