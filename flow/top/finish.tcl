# ============================================================================
# finish.tcl : pleat_sf fill and final layout views
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/5_7_eco_runs.odb
set block [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================

# Decap cells fill the gaps, widest first, because sign-off starts its
# timing sessions side by side only on a small database, and plain fillers
# of one and two sites made up 1.6 M of T10's 1.7 M instances. The decaps
# draw their M1 at least 0.04 um inside the cell and the router lays no M1,
# so nothing that is routed comes near it. They have no Liberty view and
# add no leakage to the power figure. Every width is taken in each
# threshold voltage, so each gap keeps the implant of its neighbours.
set fillers {}
foreach vt {R L SL} {
    foreach width {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${width}_ASAP7_75t_$vt
    }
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
