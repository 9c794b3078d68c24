# SLICE VIEWS
# Every slice instance is a hardened block, read as its abstract and its timing view at SS.
set slice_views $::env(SLICE_VIEWS)
read_lef $slice_views/fac_slice.lef
read_liberty $slice_views/fac_slice_SS.lib
