# ============================================================================
# route.tcl : slice router setting with a layer above M6
# ============================================================================

set_routing_layers -signal M2-M7 -clock M2-M6
