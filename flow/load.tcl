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

# TIMING VIEWS AT SS
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach memory {fakeram7_64x256 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$memory.lib
}
suppress_message STA 1212

# CELL CHOICE
# The repairs add no flops, latches or clock gates, and keep off the kit's weakest cells.
# Buffers and inverters stay out of SLVT, which keeps the SLVT share of the slice well under
# the specification's cap when the clock tree and hold buffers come in.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}

# Load a checkpoint of an earlier stage with its constraints and wire values.
proc open_stage {stage} {
    global build design platform
    read_db $build/$stage/$design.odb
    read_sdc $::env(FLOW_SDC)
    source $platform/setRC.tcl
}

# Write the checkpoint of a stage: database, DEF for the checker and pictures, netlist.
proc save_stage {stage} {
    global build design
    file mkdir $build/$stage
    write_db $build/$stage/$design.odb
    write_def $build/$stage/$design.def
    write_verilog -remove_cells {TAPCELL*} $build/$stage/$design.v
}
