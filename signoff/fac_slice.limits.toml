kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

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

# LAYERS
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# MEMORY POWER
[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeregfile_64x64 = 1.5

# OUTLINE
# The slice core at the partition utilization of 54% of its routed cells and memories.
[[goal]]
figure = "die_area_um2"
max = 24300
