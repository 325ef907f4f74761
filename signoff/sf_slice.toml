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
# The slice's share of each boundary path, as its SDC gives it: registered
# inputs keep 120 ps of the cycle, registered outputs 200 ps, and the reset
# and the valid, credit and ready outputs that it gates their own shares.
[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name      = ["req_credit", "req_release_credit", "req_read_credit", "split_credit", "commit_valid",
             "result_valid", "bisnp_valid", "birsp_credit", "slice_ready"]
modes     = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.040, 0.762]
output_ns = [0.0, 0.682]

[[timing.port]]
name      = ["scan_en"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.040, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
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
