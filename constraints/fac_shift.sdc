# CLOCK
create_clock -name clk -period 10000 [get_ports clk]

# MODE
# Scan enable is held high for the whole shift, so capture paths are not timed here.
set_case_analysis 1 [get_ports scan_en]

source constraints/fac_ports.sdc
