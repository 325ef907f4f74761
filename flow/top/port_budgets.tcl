# ============================================================================
# port_budgets.tcl : pleat_sf port delays as the top resolves them
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(REPORT_CORNER)
set mode   $::env(REPORT_MODE)
set budgets $::env(PORT_BUDGETS)

set slice_view [string map [list _ss.lib _$corner.lib] $::env(SLICE_LIB)]
if {![file exists $slice_view]} {
    error "port_budgets: no $corner timing view of the slice at $slice_view"
}
open_stage final $corner

# ---------------------------------------------------------------- constraints on the final wires
# As in the final report, the SDC is read between two reads of the SPEF, so
# that the mean arrival is taken on these wires and the loads take effect.
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/pleat_sf.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# ---------------------------------------------------------------- port delays
set resolved $budgets.all
write_sdc -no_timestamp -digits 6 $resolved
set input  [open $resolved]
set output [open $budgets.new w]
set count 0
foreach line [split [read $input] \n] {
    if {[regexp {^set_(input|output)_delay } $line]} {
        puts $output $line
        incr count
    }
}
close $input
close $output
file delete $resolved

if {$count == 0} {
    error "port_budgets: the $mode SDC at $corner gives no port delay"
}
file rename -force $budgets.new $budgets
puts [format "port_budgets: %d port delays of mode %s at %s written to %s" $count $mode $corner $budgets]
