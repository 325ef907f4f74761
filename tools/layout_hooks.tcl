# ============================================================================
# layout_hooks.tcl : steps that only the installed router offers
# ============================================================================

# ---------------------------------------------------------------- routed repair
# Repairs setup, hold and limits on extracted wires, routes the changes and
# takes back any round that loses. It aims 12 ps over setup, since the
# sign-off extraction read up to 6 ps less than the router's at run T5.
proc hook_routed_repair {platform_dir} {
    repair_routed_timing -setup_margin 12 -hold_margin 4 \
        -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
        -route_args {-bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 16}
}
