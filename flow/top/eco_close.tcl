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
# comes within 20 ps of the 320 ps limit is routed again at three times the
# M7 spacing, at the least width. Sign-off reads an M7 wire of a wider rule
# at the least width's resistance, and a feed drawn at 0.160 um only added
# capacitance there: in build T15a such a feed read 437 ps behind a BUFx24
# on a straight run, where one at the least width read 297 ps.
set run_slew_limit 300.0
create_ndr -name slice_run_wide -spacing {M7 *3}
create_ndr -name feed_run -spacing {M7 *3}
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

# A signal run across both slice rows is about 350 um of M7 with no place
# for a cell, and sign-off reads it at the least width. The repairs size
# and buffer such a net as if a cell could stand half way: in build T15a
# the scan enable and result count runs between band and strip left the
# ECO stages at up to 465 ps, with a BUFx2 driving some and
# a band load beside the strip load on others. Each run whose far loads
# still see more than 288 ps (the limit less the repairs' 10% margin), the
# scan enable free, gets the treatment of the clock runs of the tree stage:
# a BUFx24 of its own as its only driver, straight over its far loads, a
# buffer at the far end for two or more far loads, and no later repair
# changes either.
set run_limit_um 300.0
set run_slew_target 288.0
unset_case_analysis [get_ports scan_en]
set strip_group [$block findGroup south_strip]
set strip_top [[lindex [[$strip_group getRegion] getBoundaries] 0] yMax]
set strong_runs {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far_pins {}
    set near_count 0
    set far_x 0.0
    set far_y 0.0
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {[um [expr {abs($y - $driver_y)}]] <= $run_limit_um} {
            incr near_count
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend far_pins $pin
        set far_x [expr {$far_x + [um $x]}]
        set far_y [expr {$far_y + [um $y]}]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {[llength $far_pins] == 0 || $worst <= $run_slew_target} {
        continue
    }
    set far_count [llength $far_pins]
    set driver_inst [$driver getInst]
    lassign [$driver_inst getLocation] x y
    if {$near_count == 0 && [string match BUF* [[$driver_inst getMaster] getName]]} {
        replace_cell [get_cells [$driver_inst getName]] BUFx24_ASAP7_75t_L
        set run_inst $driver_inst
    } else {
        set run_buffer [insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins $far_pins -load_pins_on_diff_nets \
            -location [list [um $x] [um $y]] -buffer_name signal_run]
        set run_inst [$block findInst [get_full_name $run_buffer]]
        if {[$driver_inst getGroup] ne "NULL"} {
            [$driver_inst getGroup] addInst $run_inst
        }
    }
    set run_net [[$run_inst findITerm Y] getNet]
    $run_inst setLocation [expr {[dbu [expr {$far_x / $far_count}]] - [[$run_inst getMaster] getWidth] / 2}] $y
    $run_inst setDoNotTouch 1
    if {$far_count > 1} {
        set far_buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $far_pins -load_pins_on_diff_nets \
            -location [list [expr {$far_x / $far_count}] [expr {$far_y / $far_count}]] -buffer_name signal_far_end]
        set far_inst [$block findInst [get_full_name $far_buffer]]
        if {[dbu [expr {$far_y / $far_count}]] < $strip_top} {
            $strip_group addInst $far_inst
        }
        $far_inst setDoNotTouch 1
    }
    assign_ndr -ndr feed_run -net [$run_net getName]
    $run_net setDoNotTouch 1
    lappend strong_runs [$run_net getName]
    puts [format "eco_close: run %s, %.1f ps at %d far loads, now driven by %s" [$net getName] $worst $far_count \
        [$run_inst getName]]
}
set_case_analysis 0 [get_ports scan_en]
puts "eco_close: [llength $strong_runs] signal runs across both rows given a driver of their own"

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
        || $name in $wide_runs || $name in $strong_runs}]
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
