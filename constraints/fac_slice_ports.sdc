# CLOCK MARGINS
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Delays count from the mean clock arrival at the slice registers, the point the top balances its tree to.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {round(0.4 * [get_property [get_clocks clk] period])}]

# BROADCAST INTERFACE
set broadcast [get_ports {rst_n bc_valid bc_key[*] bc_len[*] bc_bucket_a[*] bc_bucket_b[*] bc_admit bc_tick bc_epoch[*]}]
set_input_delay {*}$outside -max $port_budget $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# EXPORT INTERFACE
# The merge leaf forms ex_ready from both slices' ex_valid with no register between, so the
# loop ex_valid, leaf, ex_ready crosses two slices in one cycle. ex_valid leaves a register and
# keeps 133 ps; ex_ready feeds the pop decision and keeps 333 ps; the top gets the 367 ps between.
set_input_delay {*}$outside -max 500 [get_ports ex_ready]
set_input_delay {*}$outside -min 0 [get_ports ex_ready]
set_output_delay {*}$outside -max 700 [get_ports ex_valid]
set_output_delay {*}$outside -min 0 [get_ports ex_valid]
set export [get_ports {ex_data[*] ex_sweep_done}]
set_output_delay {*}$outside -max $port_budget $export
set_output_delay {*}$outside -min 0 $export

# SCAN INTERFACE
set_input_delay {*}$outside -max $port_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The memories have a typical view only, so their delays get twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
