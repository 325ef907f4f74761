# Pleat-SF slice: the specification's limits
kind = "block"
kit  = "asap7"
cells = 96000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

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

# Outline at RTL freeze: 191.160 x 168.480 um
[[goal]]
figure = "die_area_um2"
max    = 32207
