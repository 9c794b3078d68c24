source flow/corners.tcl
set ::clock_tree_built 1
open_stage route

# FILL
# Filler cells of each threshold flavor, so that a gap takes the implant of its neighbours.
# No decap cells: dropped in after routing they can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Every supply pin is on its net, and every shape of each net joins the slice pins.
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage final

# REPORTS
# Fill changes no net, so the extraction of the routed design stands.
read_spef $build/route/$design.spef
report_stage final
report_wire_length -summary > $build/final/reports/wire_length.txt
