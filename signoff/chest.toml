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

# Coverage exclusions
[[coverage.exclude]]
module = "interp_lane"
text = ["value > 19'sd32767", "value < -19'sd32768"]
reason = "every interpolation weight lies strictly between 0 and 1, so the result lies between the two anchors and the 16-bit saturation never acts"

[[coverage.exclude]]
module = "reset_sync"
text = ["scan_mode ? rst_n_pin"]
reason = "the reset bypass is taken only in scan mode, and functional simulation holds scan_mode at 0"

[[coverage.exclude]]
module = "smoother"
text = ["default: state <= IDLE"]
reason = "the read-modify-write states use seven of the eight state codes, and no input leads to the eighth"
