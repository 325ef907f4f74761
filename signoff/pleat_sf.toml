# ============================================================================
# pleat_sf.toml : sign-off configuration of the top
# ============================================================================
include = "signoff/pleat_sf.limits.toml"
design  = "designs/pleat_sf.json"

# The SS audit session of the clocks and SDC checks takes each of the
# top's 3,208 audited ports twice, at 20 to 150 ports a minute on run T16
# (about 43 on average), so it needs about two and a half hours. Every
# time-out is multiplied by eight, which leaves room for a loaded machine.
patience = 8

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

# ---------------------------------------------------------------- clocks
# clk_axi forwarded on the axi_aclk pin
[[timing.clock]]
name           = ["axi_aclk"]
modes          = ["func"]
period_ns      = 1.818
uncertainty_ns = [0.008, 0.027]

# clk_scan forwarded on the axi_aclk pin by the test clock mux
[[timing.clock]]
name           = ["axi_aclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ---------------------------------------------------------------- ports
# Shift mode gives every port 4 ns of the 10 ns shift cycle on each side.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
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

# ---------------------------------------------------------------- unread inputs
[[allow]]
what   = "unread_input"
names  = ["host_req_data[66]", "host_req_data[67]", "host_req_data[68]", "host_req_data[69]", "host_req_data[70]", "host_req_data[71]", "host_req_data[72]", "host_req_data[73]",
           "host_req_data[74]", "host_req_data[75]", "host_req_data[76]", "host_req_data[77]", "host_req_data[78]", "host_req_data[79]", "host_req_data[146]", "host_req_data[147]",
           "host_req_data[148]", "host_req_data[149]", "host_req_data[150]", "host_req_data[151]", "host_req_data[152]", "host_req_data[153]", "host_req_data[154]", "host_req_data[155]",
           "host_req_data[156]", "host_req_data[157]", "host_req_data[158]", "host_req_data[159]", "host_req_data[226]", "host_req_data[227]", "host_req_data[228]", "host_req_data[229]",
           "host_req_data[230]", "host_req_data[231]", "host_req_data[232]", "host_req_data[233]", "host_req_data[234]", "host_req_data[235]", "host_req_data[236]", "host_req_data[237]",
           "host_req_data[238]", "host_req_data[239]", "host_req_data[306]", "host_req_data[307]", "host_req_data[308]", "host_req_data[309]", "host_req_data[310]", "host_req_data[311]",
           "host_req_data[312]", "host_req_data[313]", "host_req_data[314]", "host_req_data[315]", "host_req_data[316]", "host_req_data[317]", "host_req_data[318]", "host_req_data[319]",
           "host_req_data[386]", "host_req_data[387]", "host_req_data[388]", "host_req_data[389]", "host_req_data[390]", "host_req_data[391]", "host_req_data[392]", "host_req_data[393]",
           "host_req_data[394]", "host_req_data[395]", "host_req_data[396]", "host_req_data[397]", "host_req_data[398]", "host_req_data[399]", "host_req_data[466]", "host_req_data[467]",
           "host_req_data[468]", "host_req_data[469]", "host_req_data[470]", "host_req_data[471]", "host_req_data[472]", "host_req_data[473]", "host_req_data[474]", "host_req_data[475]",
           "host_req_data[476]", "host_req_data[477]", "host_req_data[478]", "host_req_data[479]", "host_req_data[546]", "host_req_data[547]", "host_req_data[548]", "host_req_data[549]",
           "host_req_data[550]", "host_req_data[551]", "host_req_data[552]", "host_req_data[553]", "host_req_data[554]", "host_req_data[555]", "host_req_data[556]", "host_req_data[557]",
           "host_req_data[558]", "host_req_data[559]", "host_req_data[626]", "host_req_data[627]", "host_req_data[628]", "host_req_data[629]", "host_req_data[630]", "host_req_data[631]",
           "host_req_data[632]", "host_req_data[633]", "host_req_data[634]", "host_req_data[635]", "host_req_data[636]", "host_req_data[637]", "host_req_data[638]", "host_req_data[639]",
           "host_req_data[706]", "host_req_data[707]", "host_req_data[708]", "host_req_data[709]", "host_req_data[710]", "host_req_data[711]", "host_req_data[712]", "host_req_data[713]",
           "host_req_data[714]", "host_req_data[715]", "host_req_data[716]", "host_req_data[717]", "host_req_data[718]", "host_req_data[719]", "host_req_data[786]", "host_req_data[787]",
           "host_req_data[788]", "host_req_data[789]", "host_req_data[790]", "host_req_data[791]", "host_req_data[792]", "host_req_data[793]", "host_req_data[794]", "host_req_data[795]",
           "host_req_data[796]", "host_req_data[797]", "host_req_data[798]", "host_req_data[799]", "host_req_data[866]", "host_req_data[867]", "host_req_data[868]", "host_req_data[869]",
           "host_req_data[870]", "host_req_data[871]", "host_req_data[872]", "host_req_data[873]", "host_req_data[874]", "host_req_data[875]", "host_req_data[876]", "host_req_data[877]",
           "host_req_data[878]", "host_req_data[879]", "host_req_data[946]", "host_req_data[947]", "host_req_data[948]", "host_req_data[949]", "host_req_data[950]", "host_req_data[951]",
           "host_req_data[952]", "host_req_data[953]", "host_req_data[954]", "host_req_data[955]", "host_req_data[956]", "host_req_data[957]", "host_req_data[958]", "host_req_data[959]",
           "host_req_data[1026]", "host_req_data[1027]", "host_req_data[1028]", "host_req_data[1029]", "host_req_data[1030]", "host_req_data[1031]", "host_req_data[1032]", "host_req_data[1033]",
           "host_req_data[1034]", "host_req_data[1035]", "host_req_data[1036]", "host_req_data[1037]", "host_req_data[1038]", "host_req_data[1039]", "host_req_data[1106]", "host_req_data[1107]",
           "host_req_data[1108]", "host_req_data[1109]", "host_req_data[1110]", "host_req_data[1111]", "host_req_data[1112]", "host_req_data[1113]", "host_req_data[1114]", "host_req_data[1115]",
           "host_req_data[1116]", "host_req_data[1117]", "host_req_data[1118]", "host_req_data[1119]", "host_req_data[1186]", "host_req_data[1187]", "host_req_data[1188]", "host_req_data[1189]",
           "host_req_data[1190]", "host_req_data[1191]", "host_req_data[1192]", "host_req_data[1193]", "host_req_data[1194]", "host_req_data[1195]", "host_req_data[1196]", "host_req_data[1197]",
           "host_req_data[1198]", "host_req_data[1199]", "host_req_data[1266]", "host_req_data[1267]", "host_req_data[1268]", "host_req_data[1269]", "host_req_data[1270]", "host_req_data[1271]",
           "host_req_data[1272]", "host_req_data[1273]", "host_req_data[1274]", "host_req_data[1275]", "host_req_data[1276]", "host_req_data[1277]", "host_req_data[1278]", "host_req_data[1279]"]
reason = "reserved bits 79:66 of every host request, which the interface says are not read"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]",
           "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]",
           "axi_wdata[30]", "axi_wdata[31]", "axi_wdata[11]", "axi_wdata[1]", "axi_wdata[2]", "axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]",
           "axi_wdata[6]", "axi_wdata[7]"]
reason = "write data bits that no register field takes"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one wherever a chain passes to another clock tree"

# ---------------------------------------------------------------- resets
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["func"]
reason = "each domain's reset passes its own two-stage synchronizer"

# In shift mode the test clock mux clocks both domains from clk_scan, and
# with scan_en left free the same synchronizers are seen from that clock.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["shift"]
reason = "in shift mode each reset still passes its own two-stage synchronizer, clocked by clk_scan through the test clock mux"

# ---------------------------------------------------------------- scan
# The stitching drives each slice's scan_in pins, which the RTL ties low.
# They are held at 0 like scan_en: with scan_en at 0 a slice reads no
# scan_in pin, which the slice's own equiv and rtl checks prove.
[[inserted]]
hold   = { scan_en = 0, "u_slice_*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, through the slices' scan_in pins"

# ---------------------------------------------------------------- power
[power]
workload = "test=workload"
from_ns  = "storm_start_ns"
to_ns    = "storm_end_ns"
