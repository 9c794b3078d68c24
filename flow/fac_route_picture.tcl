set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(SLICE_VIEWS)/fac_slice.lef
read_def $::env(PICTURE_DEF)

# The horizontal layers M4 and M6 carry the buses along both bands, and M7 crosses the slices.
# The grid on M8 and M9 covers them all, and the cells' own layers hide the bands, so those are
# left out.
set hidden {}
foreach layer {M1 M2 M3 M5 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 2400 {*}$hidden $::env(PICTURE)
