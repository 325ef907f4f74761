# ============================================================================
# eco_runs.tcl : pleat_sf runs across both slice rows put in free M7 lanes,
#                and the last setup ends sized, on the extraction of the
#                final ECO's DEF
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 5_6_eco_final {ss ff}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_dont_use [dont_use_cells $top_name]
set_routing_layers -signal M2-M7 -clock M2-M7

# The final ECO stage routes its new and changed nets after its last
# timing session, so its result is judged here on the extraction of its
# DEF, the extraction sign-off makes of the final DEF.
set corners  {ss ff}
set eco_spef $build_dir/5_6_eco_final_def.spef
proc read_runs_parasitics {} {
    global corners eco_spef
    foreach corner $corners {
        read_spef -corner $corner $eco_spef
    }
}
read_runs_parasitics
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_runs_parasitics
report_corner_slack $corners

set slew_limit     320.0
set run_slew_limit 300.0
set hold_margin    4.0
set setup_margin   2.0

# ---------------------------------------------------------------- helpers
proc pin_slack {pin type} {
    set slack 1e9
    foreach corner {ss ff} {
        set value [get_property [get_pins $pin] [expr {$type eq "max" ? "slack_max" : "slack_min"}]]
        if {$value ne "" && $value ne "INF"} {
            set slack [expr {min($slack, $value)}]
        }
    }
    return $slack
}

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
    dict set cell_places_before [$inst getName] [list [$inst getLocation] [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}]]
}

global_route -start_incremental

# ============================================================================
# Runs across both slice rows
# ============================================================================

# A signal run across both slice rows is one straight M7 wire of about 350
# um where a track is free all the way. Sign-off's extraction reads such a
# wire as one resistor with half its capacitance at each end, and a run
# that found its track taken jogged on M6 in the channels between the rows
# and wandered in the band: in run T15 the result count run of result port
# 4 went 46 um east at the row channel and back in the band channel and
# read 415 ps at its load, where straight runs beside it read 262 to 300
# ps. Each run still over 300 ps here, the scan enable free, gets a lane:
# the nearest M7 position at which no signal wire of another net and no
# grid strap comes near over the whole height between strip and band. Its
# driver moves to the strip's top row (or the band's bottom row) under the
# lane and its far load to the other end of the lane; a far end that is
# not a single buffer gets one.
set strip_group [$block findGroup south_strip]
set strip_top [[lindex [[$strip_group getRegion] getBoundaries] 0] yMax]
set band_bottom ""
set strip_row_y 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $strip_top && ($band_bottom eq "" || [$box yMin] < $band_bottom)} {
        set band_bottom [$box yMin]
    }
    if {[$box yMax] <= $strip_top && [$box yMin] > $strip_row_y} {
        set strip_row_y [$box yMin]
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# M7 wires that reach into the middle of the lane span, from the stage's
# DEF (signal nets) and from the grid (straps). A lane needs 0.40 um to the
# next signal wire and 0.45 um to a strap's edge. The run's three times
# spacing and a track to spare fit in 0.20 um, but where slice runs fill a
# column the global router then finds no room for the spacing and sends the
# run round through another column: in build T17 a lane 0.384 um from its
# neighbour went 37 um west over slice 1 and back, and its far end read
# 347.5 ps against 320 ps.
set lane_y0 [expr {$strip_top + [dbu 2.0]}]
set lane_y1 [expr {$band_bottom - [dbu 2.0]}]
set m7_wires {}
set def [open $build_dir/5_6_eco_final.def]
set in_nets 0
set net_name ""
while {[gets $def line] >= 0} {
    if {[string match "NETS *" $line]} {
        set in_nets 1
        continue
    }
    if {!$in_nets} {
        continue
    }
    if {[string match "END NETS*" $line]} {
        break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
        set net_name $name
    }
    if {[regexp {(?:ROUTED|NEW) M7 (?:TAPER )?\( (\d+) (\d+) \) \( \* (\d+) \)} $line -> x ya yb]} {
        set y0 [expr {min($ya, $yb)}]
        set y1 [expr {max($ya, $yb)}]
        if {$y1 > $lane_y0 && $y0 < $lane_y1} {
            lappend m7_wires [list $x $net_name]
        }
    }
}
close $def
set m7_straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
                continue
            }
            if {[$box yMax] > $lane_y0 && [$box yMin] < $lane_y1} {
                lappend m7_straps [list [$box xMin] [$box xMax]]
            }
        }
    }
}
puts "eco_runs: [llength $m7_wires] signal M7 wires and [llength $m7_straps] straps between strip and band"
set m7_grid [$block findTrackGrid [$tech findLayer M7]]
set m7_x0    [lindex [$m7_grid getGridX] 0]
set m7_pitch [expr {[lindex [$m7_grid getGridX] 1] - $m7_x0}]
set die [$block getDieArea]
set taken_lanes {}

proc lane_free {x net_name} {
    global m7_wires m7_straps taken_lanes
    foreach wire $m7_wires {
        lassign $wire wx name
        if {$name ne $net_name && abs($wx - $x) < [dbu 0.40]} {
            return 0
        }
    }
    foreach lane $taken_lanes {
        if {abs($lane - $x) < [dbu 0.40]} {
            return 0
        }
    }
    foreach strap $m7_straps {
        lassign $strap sx0 sx1
        if {$x > $sx0 - [dbu 0.45] && $x < $sx1 + [dbu 0.45]} {
            return 0
        }
    }
    return 1
}

proc nearest_lane {x net_name} {
    global m7_x0 m7_pitch die
    set track [expr {round(double($x - $m7_x0) / $m7_pitch)}]
    for {set step 0} {$step < 2000} {incr step} {
        foreach sign {1 -1} {
            set candidate [expr {$m7_x0 + ($track + $sign * $step) * $m7_pitch}]
            if {$candidate < [$die xMin] + [dbu 3.0] || $candidate > [$die xMax] - [dbu 3.0]} {
                continue
            }
            if {[lane_free $candidate $net_name]} {
                return $candidate
            }
        }
    }
    error "eco_runs: no free M7 lane near [um $x] um for $net_name"
}

unset_case_analysis [get_ports scan_en]
set lane_runs {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] == 0 || [[[$driver getInst] getMaster] isBlock]} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_south [expr {$driver_y < $strip_top}]
    set far {}
    set worst 0.0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {($driver_south && $y > $band_bottom) || (!$driver_south && $y < $strip_top)} {
            lappend far $iterm
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    if {[llength $far] == 0 || $worst <= $run_slew_limit} {
        continue
    }
    # A run that the closing stage gave a driver of its own is kept from
    # repair there, and is let go here to take its lane (run net23290 of
    # build T17 failed to take its landing buffer otherwise).
    $net setDoNotTouch 0
    set driver_inst [$driver getInst]
    set lane [nearest_lane $driver_x [$net getName]]
    lappend taken_lanes $lane
    set near_y [expr {$driver_south ? $strip_row_y : $band_bottom}]
    set far_y  [expr {$driver_south ? $band_bottom : $strip_row_y}]
    # One run, one driver: a driver with loads on its own side gets a
    # BUFx24 for the run beside it.
    if {[llength $far] < [llength $loads] || ![string match BUF* [[$driver_inst getMaster] getName]]} {
        set far_pins [lmap iterm $far {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        set run_buffer [insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins $far_pins -load_pins_on_diff_nets \
            -location [list [um $lane] [um $near_y]] -buffer_name lane_run]
        set driver_inst [$block findInst [get_full_name $run_buffer]]
    }
    set run_net [[$driver_inst findITerm Y] getNet]
    set far {}
    foreach iterm [$run_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend far $iterm
        }
    }
    set far_inst [[lindex $far 0] getInst]
    set far_master [[$far_inst getMaster] getName]
    if {[llength $far] > 1 || ![regexp {^(BUF|INV)} $far_master]} {
        set far_pins [lmap iterm $far {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        set landing [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $far_pins -load_pins_on_diff_nets \
            -location [list [um $lane] [um $far_y]] -buffer_name lane_end]
        set far_inst [$block findInst [get_full_name $landing]]
    }
    foreach inst [list $driver_inst $far_inst] y [list $near_y $far_y] {
        $inst setDoNotTouch 0
        $inst setLocation [expr {$lane - [[$inst getMaster] getWidth] / 2}] $y
        $inst setPlacementStatus PLACED
        if {$y < $strip_top && [$inst getGroup] eq "NULL"} {
            $strip_group addInst $inst
        } elseif {$y >= $strip_top && [$inst getGroup] ne "NULL"} {
            [$inst getGroup] removeInst $inst
        }
        $inst setDoNotTouch 1
    }
    if {[$block findNonDefaultRule feed_run] ne "NULL"} {
        assign_ndr -ndr feed_run -net [$run_net getName]
    }
    $run_net setDoNotTouch 1
    lappend lane_runs [$run_net getName]
    puts [format "eco_runs: run %s, %.1f ps at its far end, lane at x %.3f um from %.3f um, driver %s, far end %s" \
        [$net getName] $worst [um $lane] [um $driver_x] [$driver_inst getName] [$far_inst getName]]
}
set_case_analysis 0 [get_ports scan_en]
puts "eco_runs: [llength $lane_runs] runs given a lane of their own"

# ============================================================================
# Setup ends
# ============================================================================

# The ends within 2 ps of setup are sized path by path, since the routing
# of this stage's changes moves an end by a few tenths of a ps. A cell on a path
# to such an end takes another drive of its function, at its threshold
# voltage or a faster one, where that raises the worst slack through it to
# the end, lowers the setup slack through it nowhere below that, and keeps
# the hold slack through it at the FF corner where it was or above 4 ps.
# The end's own worst slack is not the test, since another path to it may
# hold it where it is (in run T15 the request ready register of host port
# 0 was reached from several request bits, each through its own chain of
# buffers). A port buffer kept since the tree stage may take another
# drive, and stays kept. Latch ends that borrow time are left alone. The paths' pins
# are listed by name before any cell changes, because a new path search
# drops the paths of the one before.
set dont_use_patterns [dont_use_cells $top_name]
proc usable {master} {
    global dont_use_patterns
    foreach pattern $dont_use_patterns {
        if {[string match $pattern $master]} {
            return 0
        }
    }
    return 1
}

proc first_slack {paths} {
    if {[llength $paths] == 0} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

proc through_slack {pin end} {
    return [first_slack [find_timing_paths -path_delay max -through [get_pins $pin] -to [get_pins $end] -group_path_count 1]]
}

proc worst_through {pin} {
    return [first_slack [find_timing_paths -path_delay max -through [get_pins $pin] -group_path_count 1]]
}

proc hold_through {pin} {
    return [first_slack [find_timing_paths -path_delay min -corner ff -through [get_pins $pin] -group_path_count 1]]
}

proc on_kept_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            return 1
        }
    }
    return 0
}

proc path_pins {end} {
    global setup_margin
    set names {}
    foreach path [find_timing_paths -path_delay max -corner ss -to [get_pins $end] -slack_max $setup_margin \
                      -group_path_count 8 -endpoint_path_count 8] {
        foreach point [get_property $path points] {
            set name [get_full_name [get_property $point pin]]
            if {$name ni $names} {
                lappend names $name
            }
        }
    }
    return $names
}

set flavor_rank {R 0 L 1 SL 2}
set sized 0
for {set round 1} {$round <= 3} {incr round} {
    set ends {}
    foreach path [find_timing_paths -path_delay max -corner ss -slack_max $setup_margin -group_path_count 20 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        if {![string match DLL* [get_property [get_cells -of_objects $end] ref_name]]} {
            lappend ends [get_full_name $end]
        }
    }
    if {[llength $ends] == 0} {
        break
    }
    set round_sized 0
    foreach end $ends {
        foreach pin_name [path_pins $end] {
            set pin [get_pins -quiet $pin_name]
            if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                continue
            }
            # A port buffer that the tree stage kept may change its drive;
            # a run's driver or far end, on a kept net, may not.
            set kept [$inst isDoNotTouch]
            if {$kept && (![string match BUF* [[$inst getMaster] getName]] || [on_kept_net $inst])} {
                continue
            }
            set original [get_property $cell ref_name]
            if {![regexp {^([A-Z0-9]+?)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $original -> function drive flavor]} {
                continue
            }
            $inst setDoNotTouch 0
            set best $original
            set best_through [through_slack $pin_name $end]
            set best_worst [worst_through $pin_name]
            set hold_before [hold_through $pin_name]
            set masters [lsort -unique [lmap candidate [get_lib_cells -quiet */${function}x*_ASAP7_75t_*] {get_name $candidate}]]
            foreach master $masters {
                if {$master eq $original
                    || ![regexp "^${function}x\[0-9p\]+f?_ASAP7_75t_(R|L|SL)\$" $master -> candidate_flavor]
                    || [dict get $flavor_rank $candidate_flavor] < [dict get $flavor_rank $flavor] || ![usable $master]} {
                    continue
                }
                replace_cell $cell $master
                set through [through_slack $pin_name $end]
                if {$through <= $best_through + 0.1} {
                    continue
                }
                set worst [worst_through $pin_name]
                set hold [hold_through $pin_name]
                if {$worst >= min($best_worst, $through) - 0.05 && $hold >= min($hold_before, $hold_margin)} {
                    set best $master
                    set best_through $through
                    set best_worst $worst
                }
            }
            replace_cell $cell $best
            $inst setDoNotTouch $kept
            if {$best ne $original} {
                incr round_sized
                puts [format "eco_runs: round %d, %s %s -> %s, %.1f ps through it to %s" $round \
                    [get_full_name $cell] $original $best $best_through $end]
            }
        }
    }
    incr sized $round_sized
    report_corner_slack $corners
    if {$round_sized == 0} {
        break
    }
}
puts "eco_runs: $sized cells on the last setup ends sized"

# An input port's buffer belongs at its pin: the port is driven by a BUFx4
# at sign-off, and every um between pin and buffer is driven by it. In run
# T15 the buffer of request bit 1 of host port 0 stood 67 um from its pin
# (21.7 fF on the port's net), and that path ended 7 ps short after the
# sizing above. A port whose path still ends short and whose buffer lies
# more than 10 um from the pin gets the buffer moved beside the pin. The
# wires of the moved nets are judged only after routing, on the
# extraction of this stage's DEF.
set moved_ports 0
foreach path [find_timing_paths -path_delay max -corner ss -slack_max $setup_margin -group_path_count 20 -endpoint_path_count 4] {
    set start [get_property $path startpoint]
    if {[llength [get_ports -quiet [get_full_name $start]]] != 1} {
        continue
    }
    set bterm [$block findBTerm [get_full_name $start]]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
        continue
    }
    set net [$bterm getNet]
    if {[llength [$net getITerms]] != 1} {
        continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= [dbu 10.0]} {
        continue
    }
    set row_y ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$row_y eq "" || abs([$box yMin] - $pin_y) < abs($row_y - $pin_y)} {
            set row_y [$box yMin]
        }
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $row_y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch $kept
    incr moved_ports
    puts [format "eco_runs: buffer %s of port %s moved %.1f um to its pin" [$inst getName] [$bterm getName] \
        [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]]
}
puts "eco_runs: $moved_ports port buffers moved to their pins"
report_checks -path_delay max -corner ss -format end -group_path_count 10
report_checks -path_delay min -corner ff -format end -group_path_count 5

# ============================================================================
# Placement and routing
# ============================================================================

# The port budgets count from the register whose clock arrives nearest the
# mean of the port registers, so a register that the legalizer pushes
# aside, and whose clock net is routed again, can move every port budget
# and the common clock credit of every port path. In the first build of
# this stage at eight threads the reference moved to a response lane
# register and two dedup commit outputs fell 8 ps short. Registers, clock
# gates and clock buffers therefore keep their places while the moved and
# resized cells are legalized.
set held_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set clocked [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    if {$clocked} {
        $inst setPlacementStatus FIRM
        lappend held_cells $inst
    }
}
puts "eco_runs: [llength $held_cells] registers and clock cells held in place"
place_repaired $block
foreach inst $held_cells {
    $inst setPlacementStatus PLACED
}
check_placement
connect_supplies

set rewired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $net_pins_before $name] || [dict get $net_pins_before $name] ne [net_pin_names $net]
        || $name in $lane_runs}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst_name [[$iterm getInst] getName]
            if {![dict exists $cell_places_before $inst_name]
                || [dict get $cell_places_before $inst_name] ne [list [[$iterm getInst] getLocation] \
                    [regsub {_(R|L|SL)$} [[[$iterm getInst] getMaster] getName] {}]]} {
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
puts "eco_runs: wires taken off $rewired changed nets"
puts "eco_runs: [assign_feed_rule $block] new feeds across both slice rows"

global_route -end_incremental -congestion_report_file $build_dir/eco_runs_congestion.rpt

route_detail $build_dir/eco_runs_drc.rpt

set drc_report [open $build_dir/eco_runs_drc.rpt]
set marker_count [regexp -all -line {^\s*violation type:} [read $drc_report]]
close $drc_report
puts "eco_runs: $marker_count router violations"
if {$marker_count > 0} {
    save_stage $build_dir 5_7_eco_runs_failed
    error "eco_runs: $marker_count violations left by detailed routing"
}

save_stage $build_dir 5_7_eco_runs
report_cell_count $block eco_runs
