# ============================================================================
# route.tcl : sf_slice global route, repair, detailed route
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage cts func {ss ff}

set_dont_use [dont_use_cells $slice_name]
set_wire_rc -clock -layer M5

# M1 carries only pins and rails, and M6 the supply pins, so signals and
# clocks are routed on M2 to M6 and nothing goes above.
set_routing_layers -signal M2-M6 -clock M2-M6

# ============================================================================
# Global route
# ============================================================================

# The router ends a route with overflow without an error, and writes the
# congestion report only where gcells stay over capacity. Any entry there
# stops the stage ahead of detailed routing.
proc check_congestion {report} {
    if {![file exists $report]} {
        puts "route: no gcell over capacity"
        return
    }
    set stream [open $report]
    set entries [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    if {$entries > 0} {
        error "route: $entries gcells over capacity, see $report"
    }
}

file delete -force $build_dir/route_congestion.rpt $build_dir/route_congestion_repaired.rpt
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose
check_congestion $build_dir/route_congestion.rpt

# Each port budget counts from the register nearest the mean clock arrival
# on the parasitics at hand, so the SDC is read again on the global routes.
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(SLICE_SDC_FUNC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
}
estimate_parasitics -global_routing
read_constraints

report_tns
report_wns
report_worst_slack -min

# ---------------------------------------------------------------- repair on the global routes
global_route -start_incremental

scan_enable_repair scan_en 10 -global_routing
read_constraints

repair_design
# The worst paths stay about 25 ps short here at any margin, for the ECO
# stage. The wider margin reaches the gated outputs fed from rst_n across
# the slice, which have no register at their end for the ECO to swap.
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 8
repair_test_hold 8 scan_en
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_repaired.rpt
check_congestion $build_dir/route_congestion_repaired.rpt

save_stage $build_dir grouted

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# ---------------------------------------------------------------- antennas
# The ASAP7 technology LEF carries no antenna rules and the kit has no
# diode cell, so there is nothing to repair, and the counts logged here and
# after detailed routing are zero by construction.
check_antennas -report_file $build_dir/route_antennas.rpt

# ============================================================================
# Detailed route
# ============================================================================

detailed_route \
    -output_drc $build_dir/route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M6 \
    -verbose 1

check_antennas -report_file $build_dir/route_antennas.rpt

# A marker left by the router fails the stage. The layout is saved under
# another name for a look, so that the ECO stage never takes it.
set drc_report [open $build_dir/route_drc.rpt]
set marker_count [regexp -all -line {^\s*violation type:} [read $drc_report]]
close $drc_report
puts "route: $marker_count router violations"
if {$marker_count > 0} {
    save_stage $build_dir routed_failed
    error "route: $marker_count violations left by detailed routing"
}

# The database goes out ahead of extraction, which drops the router's
# patches.
save_stage $build_dir routed
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/routed.spef
