# Pleat-SF top: the specification's limits
kind = "block"
kit  = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name           = ["clk_axi"]
modes          = ["func"]
period_ns      = 1.818
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["clk_scan"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name      = ["host_*"]
modes     = ["func"]
input_ns  = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name      = ["mc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.409]
output_ns = [0.0, 0.409]

[[timing.port]]
name      = ["dedup_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.910]
output_ns = [0.0, 0.910]

[[goal]]
figure = "bench_lookups_per_cycle"
min    = 5.9

[[goal]]
figure = "bench_storm_lookups_per_cycle"
min    = 5.0

# Outline at RTL freeze: 601.344 x 460.890 um
[[goal]]
figure = "die_area_um2"
max    = 277154
