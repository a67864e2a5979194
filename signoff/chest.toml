# Tubesnout-CHEST sign-off configuration

include = "signoff/chest.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/synth/chest.v"
def = "build/final/chest.def"
gds = "build/final/chest.gds"

# SRAM macros with the project's own behavioural models
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/chest_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chest_shift.sdc"]

# Scan added by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after global placement"

[power]
workload = "test=workload"
