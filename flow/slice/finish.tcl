# ============================================================================
# finish.tcl : sf_slice fill and final layout views
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/eco.odb
set block [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================

# Plain fillers only, of each threshold voltage, so that every gap takes
# the implant of its neighbours. The decap cells carry M1 of their own,
# which can break spacing to wires that the router has already laid.
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# Every row must be full, from end cap to end cap.
set site_count 0
set filled_count 0
foreach row [$block getRows] {
    incr site_count [$row getSiteCount]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
        incr filled_count [expr {[$master getWidth] / $site_width}]
    }
}
puts "finish: $filled_count of $site_count row sites taken"
if {$filled_count != $site_count} {
    error "finish: [expr {$site_count - $filled_count}] row sites left empty"
}

# ============================================================================
# Final views
# ============================================================================

save_stage $build_dir final
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $build_dir/final.v

# The database goes out ahead of extraction, which drops the router's
# patches. The stage reports read this SPEF; the timing views read sign-off's
# extraction of the final DEF (extract_def.tcl).
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
