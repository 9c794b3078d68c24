set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach memory {fakeram7_64x256 fakeregfile_64x64} {
    read_lef $platform/lef/$memory.lef
}
read_def $::env(PICTURE_DEF)

# The signal routing on M2 to M4 covers the cells, so the picture shows M1 rails, the M5 and
# M6 wires with the supply straps, and the memories.
set hidden {}
foreach layer {M2 M3 M4 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1200 {*}$hidden $::env(PICTURE)
