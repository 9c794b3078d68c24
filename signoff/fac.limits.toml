kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# DESCRIPTOR INPUT
[[timing.port]]
name = ["desc_valid", "desc_data*"]
modes = ["func"]
input_ns = [0.0, 0.330]

# EXPORT OUTPUT
[[timing.port]]
name = "exp_ready"
modes = ["func"]
input_ns = [0.0, 0.415]

[[timing.port]]
name = ["exp_valid", "exp_data*"]
modes = ["func"]
output_ns = [0.0, 0.375]

# LAYERS
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# THROUGHPUT
[[goal]]
figure = "bench_ingress_mpps"
min = 1190

# OUTLINE
# The strip of eight slices at the partition utilization of 54%, from the routed slice area.
[[goal]]
figure = "die_area_um2"
max = 255000
