proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# PLACEMENT REGIONS
# Registers keep their RTL names through synthesis, so each unit's registers and clock gates
# are found by name and held in a region along the data flow. Their logic follows them.
proc members {patterns {except {}}} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set excluded 0
        foreach pattern $except {
            if {[string match $pattern $name]} { set excluded 1 }
        }
        if {$excluded} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend found $inst; break }
        }
    }
    if {![llength $found]} { error "no instance matches $patterns" }
    return $found
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# A region of boxes {x0 y0 x1 y1} in microns. Members may share it with other cells.
proc make_region {name insts boxes} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign [lmap value $box { expr {round($value * [$block getDbUnitsPerMicron])} }] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
    puts [format "REGION %-16s %5d cells %8.1f um2 in %s" $name [llength $insts] [cell_area $insts] $boxes]
}

# A box centred on x in one band, wide enough for its members at the given density (12 um at
# least). Flops are counted at the size of their scan twin.
proc band_box {x band insts {density 0.5}} {
    global band_bottom band_top
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set twin [[ord::get_db] findMaster [string map {DFFHQN SDFH} [$master getName]]]
        if {$twin ne "NULL"} { set master $twin }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set height [expr {[dict get $band_top $band] - [dict get $band_bottom $band]}]
    set width [expr {max(12.0, $area / $height / $density)}]
    list [expr {$x - $width / 2}] [dict get $band_bottom $band] [expr {$x + $width / 2}] [dict get $band_top $band]
}

# BANDS AND BOUNDARIES
# Both bands are the rows above and below the slices. Boundary k is the middle of the
# channel between slice k and slice k+1.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set slice_boxes {}
foreach inst [$block getInsts] {
    if {[regexp {^u_slice([0-7])$} [$inst getName] -> index]} { dict set slice_boxes $index [$inst getBBox] }
}
set slice_bottom [tcl::mathfunc::min {*}[lmap {index box} $slice_boxes { $box yMin }]]
set slice_top [tcl::mathfunc::max {*}[lmap {index box} $slice_boxes { $box yMax }]]
set north_rows {}
set south_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $slice_top} { lappend north_rows [$box yMin] [$box yMax] }
    if {[$box yMax] <= $slice_bottom} { lappend south_rows [$box yMin] [$box yMax] }
}
set band_bottom [dict create \
    north [microns [tcl::mathfunc::min {*}$north_rows]] south [microns [tcl::mathfunc::min {*}$south_rows]]]
set band_top [dict create \
    north [microns [tcl::mathfunc::max {*}$north_rows]] south [microns [tcl::mathfunc::max {*}$south_rows]]]
set boundary {}
for {set index 0} {$index < 7} {incr index} {
    set west_edge [[dict get $slice_boxes $index] xMax]
    set east_edge [[dict get $slice_boxes [expr {$index + 1}]] xMin]
    dict set boundary $index [microns [expr {($west_edge + $east_edge) / 2}]]
}
set centre [dict get $boundary 3]

# BROADCAST
# T3 at the centre with the reset synchronizer, T4 at the middle of each half, each with
# the registered reset that goes on from there.
set t3 [members {u_bcast_center.* u_reset.u_sync.* u_reset.center_rst_n*}]
set t3_box [band_box $centre north $t3]
make_region bcast_center $t3 [list $t3_box]
set t4_west [members {u_bcast_west.* u_reset.west_rst_n*}]
make_region bcast_west $t4_west [list [band_box [dict get $boundary 1] north $t4_west]]
set t4_east [members {u_bcast_east.* u_reset.east_rst_n*}]
make_region bcast_east $t4_east [list [band_box [dict get $boundary 5] north $t4_east]]

# FRONT END
# Input registers, hashes, admission, configuration and epoch timer get no region. The
# descriptor pins and the T3 registers already hold them in the middle third of the north
# band, and a region over that whole third left the hash trees strung along its length.

# MERGE TREE
# Leaves at the boundaries 0|1, 2|3, 4|5 and 6|7, the second level at 1|2 and 5|6. The root
# at 3|4 takes the upper half of the south band and the output stage the lower half, under
# the export pins. Each node is spread at a quarter density, so that the wires into its
# records come down over about 21 um of the band rather than 16.
set node_density 0.25
foreach {node index} {u_node_0_1 0 u_node_2_3 2 u_node_4_5 4 u_node_6_7 6 u_node_0_3 1 u_node_4_7 5} {
    set insts [members [list u_merge.$node.*]]
    make_region merge_$node $insts [list [band_box [dict get $boundary $index] south $insts $node_density]]
}
set middle [expr {([dict get $band_bottom south] + [dict get $band_top south]) / 2}]
set root [members {u_merge.u_node_0_7.*}]
lassign [band_box $centre south $root $node_density] x0 y0 x1 y1
make_region merge_root $root [list [list [expr {$centre - ($x1 - $x0)}] $middle [expr {$centre + ($x1 - $x0)}] $y1]]

# The output stage spans the export pins as well. Held under the root alone, its wires ran
# along the bottom rows to the outer pins, and global routing overflowed there.
set export_x {}
foreach bterm [$block getBTerms] {
    if {![string match exp_* [$bterm getName]]} continue
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend export_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
set output [members {u_merge.*} {u_merge.u_node_*}]
lassign [band_box $centre south $output $node_density] x0 y0 x1 y1
set output_west [expr {min($centre - ($x1 - $x0), [tcl::mathfunc::min {*}$export_x])}]
set output_east [expr {max($centre + ($x1 - $x0), [tcl::mathfunc::max {*}$export_x])}]
make_region merge_output $output [list [list $output_west $y0 $output_east $middle]]
