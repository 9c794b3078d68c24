include = "signoff/fac_slice.limits.toml"
design = "designs/fac_slice.json"

[files]
synth = "build/fac_slice/synth/fac_slice.v"
def = "build/fac_slice/final/fac_slice.def"
gds = "build/fac_slice/final/fac_slice.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fac_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fac_slice_shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after global placement"
