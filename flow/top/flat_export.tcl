# ============================================================================
# flat_export.tcl : netlist and estimated wires of a top stage
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set stage   $::env(FLAT_STAGE)
set out_dir $::env(FLAT_DIR)

open_stage $stage
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# No constraints are read, because the estimate leaves out the nets of
# ideal clocks and those held constant by case analysis.
estimate_parasitics -placement -spef_file $out_dir/$stage.spef

write_verilog -remove_cells TAPCELL_ASAP7_75t_R $out_dir/$stage.v
