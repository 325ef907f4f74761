# ============================================================================
# route.tcl : pleat_sf global route, repair, detailed route
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 4_cts {ss ff}
set block [ord::get_db_block]

read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_dont_use [dont_use_cells $top_name]
set_wire_rc -clock -layer M5

# M8 and M9 carry only the grid. M1 holds the cell pins and rails, so
# signals and clocks are routed on M2 to M7, and only M7 crosses the slices.
set_routing_layers -signal M2-M7 -clock M2-M7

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

# ---------------------------------------------------------------- feeds across both slice rows
puts "route: [assign_feed_rule $block] signal feeds across both slice rows"

# ---------------------------------------------------------------- slice output runs across the other row
# A slice output that crosses the other row is one M7 run of about 178 um
# (2.1 kOhm) driven by the slice's own port buffer. Sign-off extracts each
# straight run as one resistor with its coupling at the far end, and at
# minimum spacing two neighbouring runs put 40 fF of coupling there: the
# slew at the band buffer reached 331 ps against the limit of 320 ps. Every
# such run gets twice the M7 spacing before the first global route, so
# that no later reroute can pack neighbours against it.
create_ndr -name slice_run -spacing {M7 *2}
set slice_run_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
            continue
        }
        set ys {}
        foreach pin [$net getITerms] {
            lassign [$pin getAvgXY] found x y
            lappend ys $y
        }
        if {[um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]] > 100.0} {
            assign_ndr -ndr slice_run -net [$net getName]
            incr slice_run_count
        }
    }
}
puts "route: $slice_run_count slice output runs across the other row at twice the M7 spacing"

# A slice output run takes two M7 tracks. Where the runs of a south row
# slice fill the M7 column over the north row, the global router can only
# swap two of them over the slice, where no other layer is free: in the
# first route of build T15a two such runs stood over capacity at one gcell
# each. A run over capacity therefore loses its wide spacing, and the nets
# are routed once more, up to four times while runs stay over capacity
# (build T17 moved the overflow to four other runs of the same column on
# the first retry). The router keeps the markers of a route and writes them
# again into the next report, so they are cleared ahead of it.
proc clear_route_markers {block} {
    set category [$block findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
}

proc congested_nets {report} {
    if {![file exists $report]} {
        return {}
    }
    set stream [open $report]
    set names [lsort -unique [lmap source [regexp -all -inline -line {srcs: net:\S+} [read $stream]] {
        string range $source [string length "srcs: net:"] end
    }]]
    close $stream
    return $names
}

file delete -force {*}[glob -nocomplain $build_dir/route_congestion*.rpt]
set report $build_dir/route_congestion.rpt
global_route -congestion_report_file $report -verbose
for {set retry 1} {$retry <= 4} {incr retry} {
    set eased {}
    foreach name [congested_nets $report] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL" && [[$net getNonDefaultRule] getName] eq "slice_run"} {
            $net setNonDefaultRule NULL
            lappend eased $name
        }
    }
    if {[llength $eased] == 0} {
        break
    }
    puts "route: [llength $eased] slice runs over capacity route at normal spacing: $eased"
    clear_route_markers $block
    set report $build_dir/route_congestion_retry$retry.rpt
    global_route -congestion_report_file $report -verbose
}
check_congestion $report
check_band_cut $block 90.0

# Each port budget counts from the register nearest the mean clock arrival
# on the parasitics at hand, so the SDC is read again on the global routes.
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
}
estimate_parasitics -global_routing
read_constraints
report_port_clocks $block {ss ff}
report_corner_slack {ss ff}

# ---------------------------------------------------------------- repair on the global routes
global_route -start_incremental

scan_enable_repair scan_en 10 -global_routing
read_constraints

repair_design_free 10
repair_timing -setup -skip_pin_swap -setup_margin 5
repair_timing -hold -hold_margin 8
repair_test_hold 8 scan_en test_mode
place_repaired $block
check_placement
puts "route: [assign_feed_rule $block] new feeds across both slice rows"
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_repaired.rpt
check_congestion $build_dir/route_congestion_repaired.rpt
check_band_cut $block 90.0

connect_supplies
save_stage $build_dir 5_1_grouted

estimate_parasitics -global_routing
report_design_area
report_corner_slack {ss ff}

# ---------------------------------------------------------------- antennas
# The ASAP7 technology LEF carries no antenna rules and the kit has no
# diode cell, so the counts logged here and after detailed routing are zero
# by construction.
check_antennas -report_file $build_dir/route_antennas.rpt

# ============================================================================
# Detailed route
# ============================================================================

# Where the router cannot reach a pin it stalls for good (near 6,000
# markers at the slice edges with an abstract that covers its own pins),
# so the iterations are bounded and the marker check below ends the stage.
route_detail $build_dir/route_drc.rpt

check_antennas -report_file $build_dir/route_antennas.rpt

# A marker left by the router fails the stage. The layout is saved under
# another name for a look, so that the next stage never takes it.
set drc_report [open $build_dir/route_drc.rpt]
set marker_count [regexp -all -line {^\s*violation type:} [read $drc_report]]
close $drc_report
puts "route: $marker_count router violations"
if {$marker_count > 0} {
    save_stage $build_dir 5_2_route_failed
    error "route: $marker_count violations left by detailed routing"
}

# The database goes out ahead of extraction, which drops the router's
# patches. The timer sees the wires only through the SPEF read back.
save_stage $build_dir 5_2_route
report_cell_count $block route
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
read_spef $build_dir/5_2_route.spef
report_port_clocks $block {ss ff}
report_corner_slack {ss ff}
