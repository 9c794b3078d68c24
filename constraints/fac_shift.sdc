# CLOCK
create_clock -name clk -period 10000 [get_ports clk]

source constraints/fac_ports.sdc

# SCAN ENABLE
# The tester switches scan_en between shift and capture at the shift clock, so it is timed to
# every scan flop, clock gate and slice pin. The tester drives it with the same timing as the
# scan inputs, so it takes their 40% of the period.
set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
