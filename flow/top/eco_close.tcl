# ============================================================================
# eco_close.tcl : pleat_sf last repair on the sign-off extraction
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]

# Settings that only the installed router offers stand in LAYOUT_HOOKS.
proc hook_repair_effort {} {
    puts "eco_close: stock repair effort, LAYOUT_HOOKS not given"
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

open_stage 5_4_eco_timing {ss ff}
set block [ord::get_db_block]

read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_dont_use [dont_use_cells $top_name]
set_routing_layers -signal M2-M7 -clock M2-M7

# The routed ECO is timed on the extraction of its DEF, which lumps each
# straight run as sign-off's does.
set corners  {ss ff}
set eco_spef $build_dir/5_4_eco_timing_def.spef
proc read_close_parasitics {} {
    global corners eco_spef
    foreach corner $corners {
        read_spef -corner $corner $eco_spef
    }
}
read_close_parasitics
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_close_parasitics
report_corner_slack $corners
report_check_types -max_slew -max_capacitance -violators

# ---------------------------------------------------------------- nets as routed
proc net_pin_names {net} {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
    }
    return [lsort $names]
}

set net_pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set net_pins_before [$net getName] [net_pin_names $net]
    }
}
set cell_places_before [dict create]
foreach inst [$block getInsts] {
    dict set cell_places_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# ============================================================================
# Runs across the slice rows
# ============================================================================

# No cell can stand over a slice row, so the repair cannot mend a slow edge
# at the end of an M7 run across one. A run whose edge at its load still
# comes within 20 ps of the 320 ps limit is routed again: a slice output at
# three times the M7 spacing, and a feed across both rows at 0.160 um, the
# first wide width in the layer's width table. The router's extraction
# reads such a feed at a fifth of the resistance, sign-off's at the least
# width, which the timing stages after this one work on.
set run_slew_limit 300.0
create_ndr -name slice_run_wide -spacing {M7 *3}
create_ndr -name feed_run -width {M7 0.160} -spacing {M7 *2}
set wide_runs {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    set name [$net getName]
    set slice_output 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $slice_master} {
            set slice_output 1
        }
    }
    set worst 0.0
    foreach load [get_pins -quiet -of_objects [get_nets [exact $name]] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    if {$worst <= $run_slew_limit} {
        continue
    }
    set rule [expr {$slice_output ? "slice_run_wide" : "feed_run"}]
    assign_ndr -ndr $rule -net $name
    lappend wide_runs $name
    puts [format "eco_close: run %s, %.1f ps at its load, now %s" $name $worst $rule]
}
puts "eco_close: [llength $wide_runs] runs routed again under a wider rule"

# ============================================================================
# Repair
# ============================================================================

hook_repair_effort
repair_design_free 10
repair_timing -setup -skip_pin_swap -setup_margin 8
repair_timing -hold -hold_margin 4
repair_test_hold 4 scan_en test_mode

# The placement repair took the buffer off host_birsp_valid[13], which
# sign-off's port buffer check failed on run T9. Every port that the
# repairs left without one gets it back here.
buffer_left_ports $block BUFx4_ASAP7_75t_R
report_corner_slack $corners

# ============================================================================
# Placement and routing
# ============================================================================

place_repaired $block
check_placement
connect_supplies

# A port buffer that the legalizer could place only far from its pin would
# cost its path hundreds of ps, so the stage stops there. Host port buffers
# stand up to 117 um into the band (run T12), and the strip's pins lie 360
# um from the band.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    lassign [$inst getLocation] x y
    set distance [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    if {[string match BUF* [[$inst getMaster] getName]] && $distance > 200.0} {
        error [format "eco_close: buffer %s of port %s placed %.1f um from its pin" [$inst getName] [$bterm getName] $distance]
    }
}

set rewired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $net_pins_before $name] || [dict get $net_pins_before $name] ne [net_pin_names $net]
        || $name in $wide_runs}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst_name [[$iterm getInst] getName]
            if {![dict exists $cell_places_before $inst_name]
                || [dict get $cell_places_before $inst_name] ne [list [[$iterm getInst] getLocation] [[[$iterm getInst] getMaster] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
puts "eco_close: wires taken off $rewired changed nets"
puts "eco_close: [assign_feed_rule $block] new feeds across both slice rows"

global_route -end_incremental -congestion_report_file $build_dir/eco_close_congestion.rpt

route_detail $build_dir/eco_close_drc.rpt

set drc_report [open $build_dir/eco_close_drc.rpt]
set marker_count [regexp -all -line {^\s*violation type:} [read $drc_report]]
close $drc_report
puts "eco_close: $marker_count router violations"
if {$marker_count > 0} {
    save_stage $build_dir 5_5_eco_close_failed
    error "eco_close: $marker_count violations left by detailed routing"
}

save_stage $build_dir 5_5_eco_close
report_cell_count $block eco_close
