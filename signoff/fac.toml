include = ["signoff/fac.limits.toml", "signoff/fac_bumps.toml"]
design = "designs/fac.json"

# LAYOUT
[files]
synth = "build/fac/synth/fac.v"
def = "build/fac/final/fac.def"
gds = "build/fac/final/fac.gds"

# PINS, OUTLINE AND THE SLICE'S ABSTRACT
# The chip is routed to the abstract of release 1.2, so the top keeps that release's die, rows,
# slice places and pins (written by make pin-table). The slice keeps the abstract of release 1.4,
# with ex_sweep_done on its north edge (written by make slice-abstract).
[frozen]
start = "flow/fac/release_pins.def"
keep = ["pins", "pin_order", "outline"]

[[rebuilt]]
committed = "flow/fac/release_slice.lef"
built = "build/fac/views/fac_slice.lef"

[[fault]]
name = "moved_pin"
build = "python3 tests/cases/pins/move_pin.py build/fac/final/fac.def desc_data[0] 0.96"
fails = "frozen:pins"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fac_shift.sdc"]

# PARTITION
[[macro]]
name = "fac_slice"
lef = "build/fac/views/fac_slice.lef"
gds = "build/fac_slice/final/fac_slice.gds"
report = "build/fac_slice/signoff/report.json"
lib = { slow = "build/fac/views/fac_slice_SS.lib", typical = "build/fac/views/fac_slice_TT.lib", fast = "build/fac/views/fac_slice_FF.lib" }

# MEMORIES
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "an outside pin, asserted asynchronously and released through the two-stage synchronizer"

# In shift, scan_en is an input timed at the shift clock rather than held, so the search also
# reaches the synchronizer's functional input there.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync.first_stage"]
modes = ["shift"]
reason = "the tester holds rst_n released through the shift, and the same two-stage synchronizer takes it when scan_en is low"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after global placement"

# PORTS
[[timing.port]]
name = "desc_ready"
modes = ["func"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["desc_valid", "desc_data*"]
modes = ["shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "exp_ready"
modes = ["shift"]
input_ns = [0.0, 0.415]

[[timing.port]]
name = ["desc_ready", "exp_valid", "exp_data*"]
modes = ["shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.333]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["clk", "rst_n", "scan_en", "desc_valid", "desc_data*", "exp_ready", "scan_in*"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["desc_ready", "exp_valid", "exp_data*", "scan_out*"]
load_ff = 4
