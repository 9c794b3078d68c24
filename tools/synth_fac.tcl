# gatesyn script for the top: gatesyn tools/synth_fac.tcl OUT_DIR SDC SLICE_LIB RTL_FILES..
# Each slice instance stays a hardened block, timed by its Liberty view.
lassign $argv out_dir sdc_file slice_lib
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir/reports

set_thread_count 4

# LIBRARIES
# Standard cells at SS in three flavours, RVT first. The slice and memory views come last,
# because the first library sets the units.
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list $slice_lib $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeregfile_64x64.lib]

read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
flow_source $platform/setRC.tcl

# CELL CHOICE
# As for the slice: only flops with a scan twin, and clock gates from the RTL alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# The slice's own RTL, where it is among the files, is not built here.
set slice_rtl 0
foreach file $rtl_files {
    set channel [open $file]
    if {[regexp {module\s+fac_slice\M} [read $channel]]} { set slice_rtl 1 }
    close $channel
}
if {$slice_rtl} {
    read_rtl -top fac -blackbox fac_slice $rtl_files
} else {
    read_rtl -top fac $rtl_files
}
read_sdc -read_dir /opt/signoff $sdc_file
set_clock_latency 0 [get_clocks clk]

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/fac.v

# REPORTS
report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cells.txt
report_design_area > $out_dir/reports/area.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 > $out_dir/reports/paths.txt
