set platform $::env(FLOW_HOME)/platforms/asap7

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach memory {fakeram7_64x256 fakeregfile_64x64} {
    read_lef $platform/lef/$memory.lef
}
foreach lef [split [string trim $::env(EXTRACT_LEFS)]] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# CUT RESISTANCE
# The technology LEF gives the cuts no resistance, so they take the platform's figures, which
# its set_layer_rc lines hold in kohm.
set file [open $platform/setRC.tcl]
set cuts [regexp -all -inline {set_layer_rc -via (V[0-9]) -resistance (\S+)} [read $file]]
close $file
if {[llength $cuts] != 24} { error "the platform gives [expr {[llength $cuts] / 3}] cut resistances, 8 expected" }
foreach {line layer kohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
}

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
