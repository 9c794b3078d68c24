# CLOCK MARGINS
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Delays count from the mean clock arrival at the top's own registers, to which the
# processor balances its tree.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The specification gives no budget for desc_ready, so it takes that of the other outputs.
set output_budget 375

# DESCRIPTOR INTERFACE
set descriptor [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -max 330 $descriptor
set_input_delay {*}$outside -min 0 $descriptor
set_output_delay {*}$outside -max $output_budget [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]

# EXPORT INTERFACE
set_input_delay {*}$outside -max 415 [get_ports exp_ready]
set_input_delay {*}$outside -min 0 [get_ports exp_ready]
set export [get_ports {exp_valid exp_data[*]}]
set_output_delay {*}$outside -max $output_budget $export
set_output_delay {*}$outside -min 0 $export

# SCAN INTERFACE
# The tester's scan ports get 40% of the period on each side.
set scan_budget [expr {round(0.4 * [get_property [get_clocks clk] period])}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RESET
# rst_n is asynchronous to clk. It enters the two-stage synchronizer at the centre of the
# north band, and its release must reach the first stage within one period. It also gates
# desc_ready and exp_valid, and an assertion must reach those pins within one period. The
# timer takes their output delays off that bound, so they are added back. None of these paths
# has a hold check, because the synchronizer resolves the release and the gating acts at once.
set period [get_property [get_clocks clk] period]
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {$period + $output_budget}] -from [get_ports rst_n] -to [get_ports {desc_ready exp_valid}]
set_false_path -hold -from [get_ports rst_n]

# ON-CHIP VARIATION
# The slice views are characterized at each corner, so no instance here has a typical
# view only and every cell takes the same 5%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
