# ============================================================================
# finish.tcl : pleat_sf fill and final layout views
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/5_5_eco_close.odb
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
connect_supplies
check_placement

check_rows_full $block

# ============================================================================
# Final views
# ============================================================================

save_stage $build_dir final
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $build_dir/final.v
