# ============================================================================
# abstract.tcl : sf_slice LEF abstract or one corner's timing view
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(ABSTRACT_CORNER)
read_db $build_dir/final.odb

if {$corner eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$slice_name.lef
    exit
}

# The view is written from the functional SDC without its driving cells,
# because the model would count the clock port's driver into every arc.
set source_sdc [open $::env(SLICE_SDC_FUNC)]
set view_sdc   [open $build_dir/abstract_$corner.sdc w]
foreach line [split [read $source_sdc] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $view_sdc $line
    }
}
close $source_sdc
close $view_sdc

# The tree is built, so the port budgets count from the mean clock arrival
# on the extracted wires, and the model carries the slice's own latency.
# The SPEF is read again behind the SDC, whose loads count only then.
read_timing_views $platform_dir $corner
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $build_dir/abstract_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

write_timing_model -library_name ${slice_name}_$corner -cell_name $slice_name \
    $build_dir/${slice_name}_$corner.lib
