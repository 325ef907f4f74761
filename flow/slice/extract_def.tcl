# ============================================================================
# extract_def.tcl : sf_slice extraction from the final DEF
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# This is sign-off's extraction of the hand-off DEF, as the top's stage of
# the same name makes it. The router's own extraction in the finish stage
# reads the slice's wires from its database and comes out a few ps slower
# on some paths (the way 10 SRAM address path at -1.9 ps there and +5.5 ps
# in sign-off's run on run S9), so the timing views are written on this one.
read_physical_views $platform_dir
read_def $::env(EXTRACT_DEF)

# cut resistance as in the platform's wire settings
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
