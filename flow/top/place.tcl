# ============================================================================
# place.tcl : pleat_sf taps, scan flops and placement stages
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ---------------------------------------------------------------- south strip fence
# The strip holds the lookup-result buffers and mc_ registers alone. A repair
# buffer on a crossbar net half way down the die would otherwise be legalized
# into the strip as often as into the band, and its net would run down to the
# strip and back up. The strip is therefore an exclusive fence. Its members
# are the result port registers and every other cell whose fanout ends only
# at those registers, at mc_ ports or at slice result pins.
proc fence_strip {block} {
    global strip_members strip_verdicts
    set group [$block findGroup south_strip]
    if {$group eq "NULL"} {
        set rows_y [lsort -integer -unique [lmap row [$block getRows] {expr {[[$row getBBox] yMin]}}]]
        set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
        set strip_top [lindex $rows_y 0]
        foreach y $rows_y {
            if {$y > $strip_top + $row_height} {
                break
            }
            set strip_top $y
        }
        set core [$block getCoreArea]
        set region [odb::dbRegion_create $block south_strip]
        odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] [expr {$strip_top + $row_height}]
        $region setRegionType EXCLUSIVE
        set group [odb::dbGroup_create $region south_strip]
    }

    set strip_members [dict create]
    set strip_verdicts [dict create]
    foreach inst [$block getInsts] {
        if {[string match {result_ports*} [$inst getName]] && [[$inst getMaster] isSequential]} {
            dict set strip_members [$inst getName] 1
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isSequential]} {
            continue
        }
        if {[feeds_strip_only $inst]} {
            dict set strip_members [$inst getName] 1
        }
    }

    foreach name [dict keys $strip_members] {
        set inst [$block findInst $name]
        if {[$inst getGroup] eq "NULL"} {
            $group addInst $inst
        }
    }
    puts "fence_strip: [dict size $strip_members] cells in the south strip"
}

proc feeds_strip_only {inst} {
    global strip_members strip_verdicts
    set name [$inst getName]
    if {[dict exists $strip_verdicts $name]} {
        return [dict get $strip_verdicts $name]
    }
    dict set strip_verdicts $name 0
    set verdict 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            if {![string match mc_* [$bterm getName]]} {
                return 0
            }
            set verdict 1
        }
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            set sink_inst [$sink getInst]
            set master [$sink_inst getMaster]
            if {[$master isBlock]} {
                set ok [string match result_* [[$sink getMTerm] getName]]
            } elseif {[dict exists $strip_members [$sink_inst getName]]} {
                set ok 1
            } elseif {[$master isSequential]} {
                set ok 0
            } else {
                set ok [feeds_strip_only $sink_inst]
            }
            if {!$ok} {
                return 0
            }
            set verdict 1
        }
    }
    dict set strip_verdicts $name $verdict
    return $verdict
}

set stage $::env(PLACE_STAGE)
set inputs [dict create \
    tapscan 2_pdn \
    global  3_1_tapscan \
    repair  3_2_global \
    detail  3_3_repair \
    timing  3_4_detail]
if {![dict exists $inputs $stage]} {
    error "PLACE_STAGE must be one of [dict keys $inputs], not '$stage'"
}

open_stage [dict get $inputs $stage]
set block [ord::get_db_block]

if {$stage ne "tapscan"} {
    read_sdc $::env(TOP_SDC)
    source $platform_dir/setRC.tcl
    set_routing_layers -signal M2-M7
    set_dont_use [dont_use_cells $top_name]
}

switch $stage {
    tapscan {
        # ------------------------------------------------------------ taps
        tapcell -distance 25 \
            -tapcell_master TAPCELL_ASAP7_75t_R \
            -endcap_master  TAPCELL_ASAP7_75t_R

        # ------------------------------------------------------------ scan flops
        # The clock divider and the reset synchronizer stages stay plain flops
        # outside the chains.
        scan_swap $block scan_en {u_clock_div* u_core_reset_sync* u_axi_reset_sync*}
        connect_supplies
        save_stage $build_dir 3_1_tapscan
    }

    global {
        fence_strip $block
        global_placement -timing_driven -density 0.65
        connect_supplies
        save_stage $build_dir 3_2_global
    }

    repair {
        estimate_parasitics -placement
        repair_design
        fence_strip $block
        connect_supplies
        save_stage $build_dir 3_3_repair
    }

    detail {
        detailed_placement
        improve_placement
        check_placement -verbose
        save_stage $build_dir 3_4_detail
    }

    timing {
        # ------------------------------------------------------------ placed timing, SS, func
        estimate_parasitics -placement
        set report $build_dir/3_place_timing.rpt
        report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report
        report_checks -path_delay min -group_path_count 5 >> $report
        report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
        report_design_area >> $report
        puts [format "placed: wns %.1f ps, tns %.1f ps, hold wns %.1f ps" \
            [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

        # The die utilization counts the slices, so the rows get their own figure.
        set cell_area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] eq "CORE"} {
                set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            }
        }
        set row_area 0.0
        foreach row [$block getRows] {
            set box [$row getBBox]
            set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
        }
        puts [format "placed: %.0f um2 of cells in %.0f um2 of rows, %.1f%%" \
            $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
    }
}
