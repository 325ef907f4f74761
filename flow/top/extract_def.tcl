# ============================================================================
# extract_def.tcl : pleat_sf extraction from a written DEF
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# This is sign-off's extraction of the hand-off DEF. It reads each M7 wire
# of a wide nondefault rule at the least width (4,813 ohm for a 0.160 um
# feed run of run T12, 1,272 ohm in the router's extraction of the same
# DEF), so the timing ECO stages work on it.
read_physical_views $platform_dir
read_lef $::env(SLICE_LEF)
read_def $::env(EXTRACT_DEF)

# cut resistance as in the platform's wire settings
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
