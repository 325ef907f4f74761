# ============================================================================
# place.tcl : pleat_sf taps, scan flops and placement stages
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]

# ---------------------------------------------------------------- south row slice pins
# A south row slice reaches the band only on M7 over the north row, where no
# cell can stand. Each signal pin on its north edge therefore gets a buffer
# in the band's first row straight above it: after an output, so that the
# slice's own driver sees only that M7 run, and before an input, so that no
# band wire hangs off the M7 run. The clock and constant inputs are left
# alone.
proc buffer_south_pins {block slices buffer_cell} {
    set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
    set band_y {}
    foreach row [$block getRows] {
        set y [[$row getBBox] yMin]
        if {$y > $die_middle && ($band_y eq "" || $y < $band_y)} {
            set band_y $y
        }
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set buffer_y [um [expr {$band_y + $row_height / 2}]]

    set inserted 0
    foreach slice $slices {
        set inst [$block findInst $slice]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin_name [[$iterm getMTerm] getName]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $pin_name eq "clk" || [string match result_* $pin_name]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                continue
            }
            set location [list [um $x] $buffer_y]
            if {[$iterm isOutputSignal]} {
                insert_buffer -buffer_cell $buffer_cell -net [get_nets [exact [$net getConstName]]] \
                    -location $location -buffer_name south_out
            } elseif {[$iterm isInputSignal] && ![net_is_constant $net]} {
                set pin [get_pins [exact $slice/$pin_name]]
                insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location $location -buffer_name south_in
            } else {
                continue
            }
            incr inserted
        }
    }
    puts "buffer_south_pins: $inserted buffers in the band's first row"
}

proc net_is_constant {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [string match TIE* [[[$iterm getInst] getMaster] getName]]
        }
    }
    return [expr {[llength [$net getBTerms]] == 0}]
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

    # Under ideal clocks the placer and the repairs take a clock gate's clock
    # to arrive well ahead of its registers, which put the result port gates
    # about 450 ps behind and made setup repair give up on every other path.
    # The gates are timed on ideal clocks like the registers until the tree
    # is built.
    set_clock_latency 0 [get_pins *u_icg/CLK]
}

switch $stage {
    tapscan {
        # ------------------------------------------------------------ taps
        tapcell -distance 25 \
            -tapcell_master TAPCELL_ASAP7_75t_R \
            -endcap_master  TAPCELL_ASAP7_75t_R

        # ------------------------------------------------------------ scan flops
        # The clock divider and the stages of every reset synchronizer (core,
        # AXI, each port group and each slice) stay plain flops outside the
        # chains.
        scan_swap $block scan_en {u_clock_div* *reset_sync*}
        connect_supplies
        save_stage $build_dir 3_1_tapscan
    }

    global {
        fence_strip $block
        global_placement -timing_driven -density 0.65

        # ------------------------------------------------------------ scan chains
        # serpentine bands of ten rows, then slices 0 to 5
        scan_stitch_top $block scan_in scan_out 2.7 {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5} \
            [file join [file dirname $::env(SLICE_LEF)] scan_chains.tsv] $build_dir/scan_chains.tsv
        connect_supplies
        save_stage $build_dir 3_2_global
    }

    repair {
        # ------------------------------------------------------------ slew, load and setup
        # Setup repair sizes and buffers only. Pin swaps and rebuilt logic
        # would leave registers and cones that the equivalence check of the
        # placed netlist cannot pair with the RTL.
        buffer_ports
        buffer_left_ports $block BUFx4_ASAP7_75t_R
        buffer_south_pins $block {u_slice_0 u_slice_2 u_slice_4} BUFx12f_ASAP7_75t_R
        estimate_parasitics -placement
        repair_design -slew_margin 10 -cap_margin 10
        repair_timing -setup -skip_pin_swap -setup_margin 10
        fence_strip $block
        connect_supplies
        save_stage $build_dir 3_3_repair
    }

    detail {
        # ------------------------------------------------------------ legalize and repair again
        # Setup is repaired a second time on legal places, and slew and load
        # after it, because setup repair sizes down drivers of long wires.
        detailed_placement
        estimate_parasitics -placement
        repair_timing -setup -skip_pin_swap -setup_margin 10
        repair_design -slew_margin 10 -cap_margin 10
        fence_strip $block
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
        report_checks -path_delay max -slack_max 0 -group_path_count 400 -format end >> $report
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

        # ------------------------------------------------------------ threshold voltage mix
        set vt_count [dict create R 0 L 0 SL 0]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]]
                && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
                dict incr vt_count $vt
            }
        }
        set cells [tcl::mathop::+ {*}[dict values $vt_count]]
        puts [format "placed: %d cells, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $cells \
            [expr {100.0 * [dict get $vt_count R] / $cells}] \
            [expr {100.0 * [dict get $vt_count L] / $cells}] \
            [expr {100.0 * [dict get $vt_count SL] / $cells}]]
    }
}
