# gatesyn script: gatesyn tools/synth.tcl TOP OUT_DIR SDC RTL_FILES..
lassign $argv top out_dir sdc_file
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir/reports

set_thread_count 4

# LIBRARIES
# Standard cells at SS in three flavours, RVT first. The memories come last because
# their Liberty is in ns and the first library sets the units.
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeregfile_64x64.lib]

read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram7_64x256.lef $platform/lef/fakeregfile_64x64.lef]
flow_source $platform/setRC.tcl

# CELL CHOICE
# Scan flops are swapped in after the floorplan, so only flops with a scan twin
# (DFFHQNx1..x3 -> SDFHx1..x3) may be mapped. Clock gates come from the RTL alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*}

# REGISTERS
# Registers keep their names, values and polarity so that the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set_reset_inputs rst_n
read_rtl -top $top $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the registers' clock, so synthesis takes the clock as ideal.
set_clock_latency 0 [get_clocks clk]

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/$top.v

# REPORTS
report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cells.txt
report_design_area > $out_dir/reports/area.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 > $out_dir/reports/paths.txt

# Share of SLVT cells, which the specification caps.
set masters [lmap cell [get_cells *] { get_property $cell ref_name }]
set flavors [open $out_dir/reports/flavors.txt w]
foreach {flavor pattern} {RVT *_R LVT *_L SLVT *_SL} {
    set count [llength [lsearch -all $masters $pattern]]
    puts $flavors [format "%-5s %6d %5.1f%%" $flavor $count [expr {100.0 * $count / [llength $masters]}]]
}
close $flavors
