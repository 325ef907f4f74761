# ============================================================================
# skew.mk : pleat_sf strip clock alignment input
# ============================================================================

# The first ECO stage aligns the strip's clock runs on the DEF's extraction
# of the routed stage, which is how sign-off reads the port skew.
$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_2_route_def.spef
