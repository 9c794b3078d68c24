source flow/load.tcl
read_db $build/$::env(STAGE)/$design.odb

set faults {}
proc fault {text} {
    global faults
    lappend faults $text
    puts "CHECK FAULT: $text"
}

# CONSTRAINTS
# Every query in the constraints must find something.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::all_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::all_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} { fault "constraint matches nothing: QUERY $args" }
        return $found
    }]
}
if {[catch {read_sdc $::env(FLOW_SDC)} message]} { fault "constraints fail to read: $message" }
source $platform/setRC.tcl

set setup_report $build/$::env(STAGE)/reports/check_setup_[file rootname [file tail $::env(FLOW_SDC)]].txt
file mkdir [file dirname $setup_report]
check_setup -verbose > $setup_report
set report [open $setup_report]
set text [string trim [read $report]]
close $report
if {$text ne ""} { fault "check_setup with $::env(FLOW_SDC):\n$text" }

# MACROS
# Each memory is placed and fixed inside the core, on the manufacturing grid, and clear of the others.
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] ""]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { fault "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "$name lies outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} { fault "$name is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fault "$name overlaps [$other getName]"
        }
    }
}
if {[llength $macros] != 12} { fault "[llength $macros] memories placed, 12 expected" }

# SUPPLIES
# Every supply pin is on its net, and every shape of each net joins the slice pins.
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] ni {POWER GROUND}} continue
        if {[$pin getNet] eq "NULL"} { fault "supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected" }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { fault "grid of $net: $message" }
}

if {[llength $faults]} {
    puts "CHECK FAILED: [llength $faults] faults"
    exit 1
}
puts "CHECK PASSED: $::env(STAGE) with $::env(FLOW_SDC)"
