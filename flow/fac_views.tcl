set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set views $::env(VIEWS)

# TECHNOLOGY AND CELL VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach memory {fakeram7_64x256 fakeregfile_64x64} {
    read_lef $platform/lef/$memory.lef
}

# One corner a session, because with several loaded every view gets the slow clock-to-output.
set dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
foreach vt {RVT LVT SLVT} {
    dict for {group date} $dates {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach memory {fakeram7_64x256 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$memory.lib
}
suppress_message STA 1212

# SLICE
# The slice constraints drive no cell into the clock port, which would otherwise be
# counted into every arc of the model.
read_db $::env(SLICE_DB)
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

file mkdir $views
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/fac_slice.lef
}
write_timing_model -library_name fac_slice_$corner $views/fac_slice_$corner.lib
