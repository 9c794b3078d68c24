# CLOCK
create_clock -name clk -period 833 [get_ports clk]

# MODE
# Scan enable is held low by the top in functional operation, so shift paths are not timed here.
set_case_analysis 0 [get_ports scan_en]

source constraints/fac_slice_ports.sdc
