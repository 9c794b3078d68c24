set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
set build $::env(BUILD)
set_thread_count 4
source $::env(FLOW_HOOKS)

# TECHNOLOGY AND CELL VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach memory {fakeram7_64x256 fakeregfile_64x64} {
    read_lef $platform/lef/$memory.lef
}

# TIMING VIEWS
# From the clock tree on, setup and hold are repaired at SS and FF together. A session that
# writes a timing view loads one corner alone (CORNERS=typical, say).
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
set kit_corner {slow SS fast FF typical TT}
if {[llength $corners] > 1} { define_corners {*}$corners }

proc read_corner_liberty {corner file} {
    global corners
    if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
    } else {
        read_liberty $file
    }
}

set dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
foreach corner $corners {
    set kit [dict get $kit_corner $corner]
    foreach vt {RVT LVT SLVT} {
        dict for {group date} $dates {
            read_corner_liberty $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit}_nldm_${date}.lib.gz
        }
        read_corner_liberty $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
    }

    # The memories have a typical view only, which stands for every corner.
    foreach memory {fakeram7_64x256 fakeregfile_64x64} {
        read_corner_liberty $corner $platform/lib/NLDM/$memory.lib
    }
}
suppress_message STA 1212

# CELL CHOICE
# The same cells as up to placement: no new flops, latches or clock gates, none of the
# weakest cells, and no SLVT buffers or inverters.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}

# Load a checkpoint with its constraints and wire values. Once the tree is built, the
# constraints see it, so that the port budgets count from the registers' mean arrival.
proc open_stage {stage} {
    global build design platform
    read_db $build/$stage/$design.odb
    read_sdc $::env(FLOW_SDC)
    source $platform/setRC.tcl
}

# EXTRACTION
# The router's own extraction put the top's slice clock pins 30 to 39 ps earlier than the
# sign-off extraction, on which the clock budgets are judged. A routed design is therefore
# extracted by OpenROAD from a DEF, with the kit's rules, and its parasitics read back.
proc extract_routed {def spef} {
    global build
    set views [expr {[info exists ::env(SLICE_VIEWS)] ? "$::env(SLICE_VIEWS)/fac_slice.lef" : ""}]
    set log [file rootname $spef]_extract.log
    if {[catch {exec env EXTRACT_LEFS=$views EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
            openroad -exit -no_init -threads 4 flow/extract.tcl >& $log}]} {
        error "extraction of $def failed, see $log"
    }
    read_spef $spef
}

# Write the checkpoint of a stage: database, DEF for the checker and pictures, netlist.
proc save_stage {stage} {
    global build design
    file mkdir $build/$stage
    write_db $build/$stage/$design.odb
    write_def $build/$stage/$design.def
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/$stage/$design.v
}

# STAGE REPORT
# Slack at both corners, cells, SLVT and hold buffer shares, and the clock arrivals at the
# flops and at the memory clock pins, written to the stage's reports/summary.txt.
proc report_stage {stage} {
    global build
    set reports $build/$stage/reports
    file mkdir $reports
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup.txt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
    report_clock_skew > $reports/clock_skew.txt

    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    set cell_area 0.0
    set hold_area 0.0
    set flops {}
    set memory_pins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            foreach pin [$inst getITerms] {
                set pin_name [$inst getName]/[[$pin getMTerm] getName]
                if {[$pin getSigType] in {POWER GROUND} || [$pin getNet] eq "NULL"} continue
                if {[get_property [get_pins $pin_name] is_clock]} { lappend memory_pins $pin_name }
            }
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL $name]} { incr slvt }
        if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
        if {[string match SDFH* $name]} { lappend flops [$inst getName]/CLK }
    }

    set summary [open $reports/summary.txt w]
    foreach corner [sta::scenes] {
        set corner [$corner name]
        puts $summary [format "setup_wns_%s_ps %.1f" $corner [sta::worst_slack -max -scene $corner]]
        puts $summary [format "setup_tns_%s_ps %.1f" $corner [sta::total_negative_slack -max -scene $corner]]
        puts $summary [format "hold_wns_%s_ps %.1f" $corner [sta::worst_slack -min -scene $corner]]
        puts $summary [format "hold_tns_%s_ps %.1f" $corner [sta::total_negative_slack -min -scene $corner]]
        foreach {kind pins} [list flops $flops memories $memory_pins] {
            if {![llength $pins]} continue
            set times [lmap pin $pins { clock_arrival $pin $corner }]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $summary [format "clock_%s_%s_ps mean %.1f min %.1f max %.1f skew %.1f" $kind $corner $mean $low $high [expr {$high - $low}]]
        }
    }
    puts $summary "cells $cells"
    puts $summary [format "cell_area_um2 %.1f" $cell_area]
    puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
    puts $summary [format "hold_buffer_area_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
    close $summary
    puts [read [open $reports/summary.txt]]
}

# Arrival of the rising clock at a pin at one corner, midway between early and late, in ps.
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}
