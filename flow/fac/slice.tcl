# SLICE VIEWS
# Every slice instance is a hardened block, read as its abstract and its timing view. Up to
# placement that is the view at SS. From the clock tree on, each loaded corner reads its own.
set slice_views $::env(SLICE_VIEWS)
read_lef $slice_views/fac_slice.lef
if {![info exists corners]} {
    read_liberty $slice_views/fac_slice_SS.lib
} else {
    foreach corner $corners {
        read_corner_liberty $corner $slice_views/fac_slice_[dict get $kit_corner $corner].lib
    }
}
