# ============================================================================
# extract_router.tcl : pleat_sf extraction of the final database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The router's extraction of its own database reads each wire at its drawn
# width, so the clock trunk runs count at 0.160 um of M7, as the GDS draws
# them (extract_def.tcl and sign-off read them at the least width).
read_db $build_dir/final.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
