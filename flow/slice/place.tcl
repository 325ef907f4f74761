# ============================================================================
# place.tcl : sf_slice timing-driven placement, scan chains, repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage pdn func
set block [ord::get_db_block]

set_dont_use [dont_use_cells $slice_name]
set_routing_layers -signal M2-M6 -clock M2-M6
set_wire_rc -clock -layer M5

# ============================================================================
# Global placement
# ============================================================================

# The target density is that of the cells in the rows left between the
# SRAM halos, with a tenth to spare for repair.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set density [expr {min(0.90, $cell_area / $row_area + 0.10)}]
puts [format "place: cells %.0f um2 in rows of %.0f um2, density %.2f" $cell_area $row_area $density]

# Every output drives 40 fF of top wire from a register at the tree's
# far leaves, so the output buffers start at the strongest size.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell BUFx12f_ASAP7_75t_SL
global_placement -timing_driven -density $density

# ============================================================================
# Scan chains
# ============================================================================

# serpentine bands of ten rows
scan_stitch $block scan_in scan_out 2.7 $build_dir/scan_chains.tsv

# ============================================================================
# Repair and legalization
# ============================================================================

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

save_stage $build_dir placed

estimate_parasitics -placement
report_design_area
report_tns
report_wns
