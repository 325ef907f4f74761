# ============================================================================
# layout_hooks.tcl : steps that only the installed router offers
# ============================================================================

# ---------------------------------------------------------------- repair effort
# The last repair works on the sign-off extraction with room to spare in
# the band (about 290% of the cell area free), so a ps of slack is priced
# above the stock 1.2% of area for each 1% of period, and high effort runs
# more rounds. Near a miss the repair may also move the clock tree a little.
proc hook_repair_effort {} {
    set_opt_config -area_per_period 20 -effort high
}
