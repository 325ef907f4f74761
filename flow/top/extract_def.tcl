# ============================================================================
# extract_def.tcl : pleat_sf extraction from a written DEF
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# A DEF joins each straight run of a wire into one segment, so its
# extraction lumps an M7 run over a slice row into one resistor with its
# coupling at one end. That reads up to 90 ps more slew and 35 ps more
# delay behind the run than the routed database's own extraction, and the
# hand-off DEF is what sign-off reads. The timing ECO therefore works on
# this extraction.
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
