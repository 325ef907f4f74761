# ============================================================================
# pleat_sf.toml : sign-off configuration of the top
# ============================================================================
include = "signoff/pleat_sf.limits.toml"
design  = "designs/pleat_sf.json"

# clk_axi is clk_core divided by 2 in one register, so the two are timed
# together on their common edges.
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/pleat_sf/synth.v"
def   = "build/pleat_sf/final.def"
gds   = "build/pleat_sf/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/pleat_sf.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pleat_sf.shift.sdc"]

# ---------------------------------------------------------------- ports
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ---------------------------------------------------------------- blocks and memories
[[macro]]
name = "sf_slice"
lef  = "build/sf_slice/sf_slice.lef"
gds  = "build/sf_slice/final.gds"
lib  = { slow = "build/sf_slice/sf_slice_ss.lib", typical = "build/sf_slice/sf_slice_tt.lib", fast = "build/sf_slice/sf_slice_ff.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# ---------------------------------------------------------------- resets
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["func"]
reason = "each domain's reset passes its own two-stage synchronizer"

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
