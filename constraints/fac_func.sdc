# CLOCK
create_clock -name clk -period 833 [get_ports clk]

# MODE
# Scan enable is held low by the processor in functional operation.
set_case_analysis 0 [get_ports scan_en]

source constraints/fac_ports.sdc

# SCAN INTERFACE
# The scan ports carry no data while scan enable is low, so paths from scan_in and to
# scan_out are not timed in this mode. The shift mode times them.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
