# ============================================================================
# sf_slice.toml : sign-off configuration of the slice
# ============================================================================
include = "signoff/sf_slice.limits.toml"
design  = "designs/sf_slice.json"

[files]
synth = "build/sf_slice/synth.v"
def   = "build/sf_slice/final.def"
gds   = "build/sf_slice/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/sf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sf_slice.shift.sdc"]

# ---------------------------------------------------------------- ports
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ---------------------------------------------------------------- memories
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------- power
[power]
workload = "test=workload"
from_ns  = "storm_start_ns"
to_ns    = "storm_end_ns"
