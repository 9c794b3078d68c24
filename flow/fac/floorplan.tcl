set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# SLICES
# The outline follows the slice abstract, so it is read from the block rather than typed in.
set slices {}
foreach inst [$block getInsts] {
    if {[regexp {^u_slice([0-7])$} [$inst getName] -> index]} { dict set slices $index $inst }
}
if {[dict size $slices] != 8} { error "[dict size $slices] slice instances found, 8 expected" }
set slice_master [[dict get $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# OUTLINE
# The strip runs west to east: slice 0 to slice 7 in a row, the north band for the front end
# and the broadcast, the south band for the merge tree. Slices stand 6 um apart, and the step
# from one to the next is rounded up to the M5 pitch so that every slice pin stays on a track.
# The south band is 32 um high. Beside the leaves at 2|3 and 4|5 it carries three export buses
# and the drop into each node's two records, and at 20 um a trial global route overflowed
# there on 3,387 gcell edges (172 at 28 um, none at 30 um). On the strip of the wider slice,
# 30 um overflowed on 39 edges west of the leaf at 2|3, so the band is 32 um. A north band
# of 16 um to make up for it crowded the clock trunk at the middle of the strip.
set row_height 0.27
set site_width 0.054
set m5_pitch 0.048
set channel 6.0
set north_rows [expr {round(18.0 / $row_height)}]
set south_rows [expr {round(32.0 / $row_height)}]
set north_band [expr {$north_rows * $row_height}]
set south_band [expr {$south_rows * $row_height}]
set slice_step [expr {ceil(($slice_width + $channel) / $m5_pitch - 1e-6) * $m5_pitch}]
set die_width [expr {ceil((7 * $slice_step + $slice_width) / $site_width - 1e-6) * $site_width}]
set die_height [expr {$south_band + $slice_height + $north_band}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
puts [format "FLOORPLAN slice %.3f x %.3f um, step %.3f um, die %.3f x %.3f um (%.1f:1)" \
    $slice_width $slice_height $slice_step $die_width $die_height [expr {$die_width / $die_height}]]

# SLICE PLACEMENT
# Unturned, so that the broadcast pins face the north band and the export pins the south band.
dict for {index inst} $slices {
    set x [expr {$index * $slice_step}]
    place_macro -macro_name [$inst getName] -location [list $x $south_band] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# Rows stop a keep-out short of each slice, and the channels between slices hold no rows.
set keep_out 1.08
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x [expr {$channel / 2}] -halo_width_y $keep_out -row_min_width 14
