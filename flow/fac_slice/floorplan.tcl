set block [ord::get_db_block]

proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc snap {value step} { expr {floor($value / $step + 1e-6) * $step} }

# CELL AREA
# Flops are counted at the size of their scan twin, which replaces them after this stage.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        continue
    }
    set twin [[ord::get_db] findMaster [string map {DFFHQN SDFH} [$master getName]]]
    if {$twin ne "NULL"} { set master $twin }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# OUTLINE
# The height is fixed by the memory columns. The plan fixes the width from the routed slice at
# the specification's utilization, and the flow takes it as it stands there.
set row_height 0.27
set site_width 0.054
set rows [expr {round(180.0 / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [string trim [read [open $::env(SLICE_OUTLINE)]]]
if {![string is double -strict $core_width] || abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
    error "the slice core width '$core_width' is not a whole number of sites"
}
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "FLOORPLAN cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, %.1f%% before the tree and repair" \
    $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# MACROS
# Memory pins are all on the west edge of the unflipped view. Memories on the west side are
# mirrored so that every pin edge faces the logic. Rows stop keep_out short of each memory.
# Macro corners sit on the M4 track pitch so that the pins land on tracks.
set keep_out 2.16
set track 0.048

# Key memories stand along the outer edges, subtable A west and B east, way pair 0 on top.
foreach inst [$block getInsts] {
    if {![regexp {^u_key_([ab])([01])\.u_ram$} [$inst getName] -> subtable index]} continue
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set key_height $height
    set y [snap [expr {$core_top - ($index + 1) * $height - $index * $keep_out}] $track]
    if {$subtable eq "a"} {
        place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY -exact
    } else {
        set x [snap [expr {$core_right - $width}] $site_width]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    }
}

# Counter memories of each subtable form two mirrored pairs under its key memories. Both pairs
# face one pin channel that runs north-south and opens south towards the update logic.
set channel 5.0
set group_top [expr {$core_top - 2 * $key_height - 2 * $keep_out}]
foreach inst [$block getInsts] {
    if {![regexp {^u_count_([ab])([0-3])\.u_ram$} [$inst getName] -> subtable index]} continue
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set pair [expr {$index / 2}]
    set column [expr {$index % 2}]
    set y [snap [expr {$group_top - ($pair + 1) * $height - $pair * $keep_out}] $track]
    if {$subtable eq "a"} {
        set x [expr {$core_left + $column * ($width + $channel)}]
    } else {
        set x [expr {$core_right - (2 - $column) * $width - (1 - $column) * $channel}]
    }
    set x [snap $x $site_width]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$column ? "R0" : "MY"}] -exact
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ROWS AND TAPS
# Row pieces under 14 um beside a memory (the pin channels) would get no tap, so they are dropped.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $keep_out -halo_width_y $keep_out -row_min_width 14
