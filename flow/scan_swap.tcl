source flow/load.tcl
open_stage floorplan

set block [ord::get_db_block]

# SCAN ENABLE
set enable_port [$block findBTerm scan_en]
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $enable_port connect $scan_enable
}

# FLOP SWAP
# Each DFFHQNxN becomes SDFHxN, which has the same QN output. The instance keeps its name and
# its nets so that the registers still pair with the RTL. Until the chains are stitched after
# the first placement, each flop shifts in its own output.
set flops {}
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set swapped 0
foreach flop $flops {
    set name [$flop getName]
    set twin [[ord::get_db] findMaster [string map {DFFHQN SDFH} [[$flop getMaster] getName]]]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$flop findITerm $pin] getNet] }
    odb::dbInst_destroy $flop

    set scan_flop [odb::dbInst_create $block $twin $name]
    if {[dict get $nets QN] eq "NULL"} { dict set nets QN [odb::dbNet_create $block ${name}_qn] }
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "SCAN swapped $swapped flops"

set left [llength [lsearch -all -inline [lmap inst [$block getInsts] { [$inst getMaster] getName }] DFF*]]
if {$left} { error "scan swap left $left flops without a scan twin" }

save_stage scan
