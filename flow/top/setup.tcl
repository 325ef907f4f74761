# ============================================================================
# setup.tcl : pleat_sf layout paths, views and common sizes
# ============================================================================

set flow_dir     [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(TOP_BUILD)
set top_name     pleat_sf
set slice_master sf_slice

source $flow_dir/../common/views.tcl
source $flow_dir/../common/scan.tcl

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- sizes of both floorplan and grid
# Every M7 strap pair repeats at this pitch over the whole die. It is a
# multiple of the M7 track and of the slice placement step (1.728 um), so a
# slice column pitch that is a multiple of it feeds all six slices at the
# same points of their M6 straps.
set m7_strap_pitch 8.640
set keepout_size   60.0
set channel_max    12.0
set core_margin    1.08
set band_m6_pitch  10.800
set band_m6_width  0.288

# ---------------------------------------------------------------- views
proc read_views {} {
    global platform_dir
    read_physical_views $platform_dir
    read_lef $::env(SLICE_LEF)
    read_timing_views $platform_dir ss
    read_slice_timing
}

# Saved stages hold their LEF, so they need only the timing views. With
# more than one corner, each corner's views are read under its name.
proc open_stage {name {corners ss}} {
    global platform_dir build_dir
    read_db $build_dir/$name.odb
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            read_timing_views $platform_dir $corner $corner
            read_slice_timing $corner $corner
        }
    } else {
        read_timing_views $platform_dir $corners
        read_slice_timing $corners
    }
}

# The slow view is SLICE_LIB, and any other corner's lies beside it.
proc read_slice_timing {{corner ss} {scene ""}} {
    set view [string map [list _ss.lib _$corner.lib] $::env(SLICE_LIB)]
    set scene_args [expr {$scene eq "" ? {} : [list -corner $scene]}]
    if {[file exists $view]} {
        read_liberty {*}$scene_args $view
    } else {
        puts "note: no $corner timing view of $::slice_master, so paths into the slices are not timed"
    }
}

# Every cell that a stage adds gets its supply pins joined to the grid nets.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# Names with brackets, read as they stand by get_pins and get_nets.
proc exact {name} {
    return [string map {[ \[ ] \]} $name]
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
    return [ord::microns_to_dbu $um]
}

# ---------------------------------------------------------------- south strip fence
# The strip holds the lookup-result buffers and mc_ registers alone. A repair
# buffer on a crossbar net half way down the die would otherwise be legalized
# into the strip as often as into the band, and its net would run down to the
# strip and back up. The strip is therefore an exclusive fence. Its members
# are the result port registers, their reset synchronizers and every other
# cell whose fanout ends only at those registers, at mc_ ports or at slice
# result pins.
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
        set name [$inst getName]
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        # The tree builder's copies of a clock gate carry the gate's name
        # behind clone_N_, with its brackets and dots turned into _.
        if {[string match {result_ports*} $name] || [string match {clone_*_result_ports_*} $name]
            || [string match {u_core_reset_sync.slices*.u_result.*} $name]} {
            dict set strip_members $name 1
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

# ---------------------------------------------------------------- repairs that keep the fence and the scan enable
# A buffer that the repair puts beside strip cells joins no group, so the
# legalizer moved it out of the exclusive strip to the band's lowest row,
# 350 um from its loads: in run T14 the strip's scan enable nets came out
# at up to 0.85 ns of slew that way. Every cell outside a group that the
# repair put on the strip's side of the middle of the slice rows therefore
# joins the fence before the legalizer runs, and every other one stays in
# the band. Adding each cell that feeds only the strip instead, as the
# placement stage does, also pulled the buffers that the repair had put at
# the band end of a run into the strip: build T15a began its timing ECO
# at -202.7 ps of setup that way, and build T15b at -140.5 ps with this
# rule.
proc place_repaired {block} {
    set group [$block findGroup south_strip]
    set strip_top [[lindex [[$group getRegion] getBoundaries] 0] yMax]
    set band_bottom ""
    foreach row [$block getRows] {
        set y [[$row getBBox] yMin]
        if {$y >= $strip_top && ($band_bottom eq "" || $y < $band_bottom)} {
            set band_bottom $y
        }
    }
    set middle [expr {($strip_top + $band_bottom) / 2}]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"
            || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$y + [[$inst getMaster] getHeight] / 2 < $middle} {
            $group addInst $inst
            incr joined
        }
    }
    puts "place_repaired: $joined cells join the strip fence"
    detailed_placement
}

# The functional SDC holds scan_en at 0, so its nets carry no slew for the
# repair to see, and in run T14 each stage's repair rebuilt the strip's
# enable buffers as the smallest cells. Sign-off judges their slew in both
# modes, so the slew and load repair runs with the enable free and holds
# it again after.
proc repair_design_free {margin} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $margin -cap_margin $margin
    set_case_analysis 0 [get_ports scan_en]
}

# The reset, open level and scan feeds from the band to the strip cross
# both slice rows, about 360 um with no place for a buffer. Each signal net
# without a rule and without wires yet that spans more than 300 um in y
# takes the clock trunk rule, as the clock runs do. A stage calls this
# ahead of routing its new nets, and returns how many took the rule.
proc assign_feed_rule {block} {
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL" || [$net getWire] ne "NULL"} {
            continue
        }
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            lappend ys $y
        }
        if {[llength $ys] > 1 && [um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]] > 300.0} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr count
        }
    }
    return $count
}

# ---------------------------------------------------------------- checks
# Every horizontal crossbar wire runs in the band, so the vertical cut at
# the band's middle is its narrowest place. The nets whose guides cross it
# are counted on each horizontal layer against the layer's tracks in the
# band, and the check fails if a layer is fuller than the limit (%).
proc check_band_cut {block limit} {
    set die [$block getDieArea]
    set cut_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set band_bottom 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
        }
    }
    set crossings [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set layers [dict create]
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set layer [$guide getLayer]
            if {[$layer getDirection] eq "HORIZONTAL" && [$box yMin] >= $band_bottom
                && [$box xMin] < $cut_x && [$box xMax] >= $cut_x} {
                dict set layers [$layer getName] $layer
            }
        }
        dict for {name layer} $layers {
            dict incr crossings $name
        }
    }
    if {[dict size $crossings] == 0} {
        error "route: no guide crosses the band's middle, so the cut cannot be judged"
    }
    set band_height [expr {[$die yMax] - $band_bottom}]
    set tech [[ord::get_db] getTech]
    set full 0
    foreach name [lsort [dict keys $crossings]] {
        set tracks [expr {$band_height / [[$tech findLayer $name] getPitch]}]
        set share [expr {100.0 * [dict get $crossings $name] / $tracks}]
        puts [format "route: band middle %s %5d nets on %5d tracks, %.1f%%" $name [dict get $crossings $name] $tracks $share]
        if {$share > $limit} {
            set full 1
        }
    }
    if {$full} {
        error "route: a layer is over $limit% full at the band's middle"
    }
}

# Every row must be full from end cap to end cap, except under the fuse
# keep-out, whose placement blockage no cell may enter.
proc check_rows_full {block} {
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set site_count 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set free [$row_box dx]
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            set overlap_x [expr {min([$box xMax], [$row_box xMax]) - max([$box xMin], [$row_box xMin])}]
            set overlap_y [expr {min([$box yMax], [$row_box yMax]) - max([$box yMin], [$row_box yMin])}]
            if {$overlap_x > 0 && $overlap_y > 0} {
                set free [expr {$free - $overlap_x}]
            }
        }
        incr site_count [expr {$free / $site_width}]
    }
    set filled_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isCore]} {
            incr filled_count [expr {[$master getWidth] / $site_width}]
        }
    }
    puts "finish: $filled_count of $site_count free row sites taken"
    if {$filled_count != $site_count} {
        error "finish: [expr {$site_count - $filled_count}] free row sites left empty"
    }
}

# ---------------------------------------------------------------- reports
# The mean of the early and late rising arrival at a pin, in one corner.
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# The slice's own latency is the middle of the clock tree paths of its
# Liberty view, at the sharpest slew of the table.
proc slice_latency {corner} {
    set view [string map [list _ss.lib _$corner.lib] $::env(SLICE_LIB)]
    set stream [open $view]
    set text [read $stream]
    close $stream
    set total 0.0
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)}]
        regexp $pattern $text -> first
        set total [expr {$total + $first}]
    }
    return [expr {$total / 2.0}]
}

# The clock pins of the registers that launch into or capture from the
# slices, found once.
proc port_clock_pins {} {
    global port_clock_pins
    if {[info exists port_clock_pins]} {
        return $port_clock_pins
    }
    set slice_pins [get_pins -of_objects [get_cells {u_slice_?}] -filter "direction == input && is_clock == 0"]
    set slice_outputs [get_pins -of_objects [get_cells {u_slice_?}] -filter "direction == output"]
    set port_cells [dict create]
    foreach pin [concat [get_fanin -to $slice_pins -startpoints_only -flat] \
                        [get_fanout -from $slice_outputs -endpoints_only -flat]] {
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            continue
        }
        dict set port_cells [get_full_name $cell] 1
    }
    set port_clock_pins {}
    foreach name [dict keys $port_cells] {
        set pin [get_pins -quiet [exact $name/CLK]]
        if {[llength $pin]} {
            lappend port_clock_pins $pin
        }
    }
    return $port_clock_pins
}

proc port_clock_arrivals {corner} {
    set arrivals {}
    foreach pin [port_clock_pins] {
        set time [clock_arrival $pin $corner]
        if {$time ne ""} {
            lappend arrivals $time
        }
    }
    return $arrivals
}

proc port_clock_mean {corner} {
    set arrivals [port_clock_arrivals $corner]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The cell that drives a slice's clock pin.
proc slice_clock_driver {block slice} {
    set net [[[$block findInst $slice] findITerm clk] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "no driver on the clock pin of $slice"
}

# Clock arrival at the port registers against the arrival at the slices'
# own registers.
proc report_port_clocks {block corners} {
    foreach corner $corners {
        set slice_arrivals [lmap slice [get_cells {u_slice_?}] {clock_arrival [get_pins [get_full_name $slice]/clk] $corner}]
        set inside [slice_latency $corner]
        set arrivals [port_clock_arrivals $corner]
        set slice_mean [expr {[tcl::mathop::+ {*}$slice_arrivals] / [llength $slice_arrivals] + $inside}]
        set port_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "clocks %s: slice clk pins %.1f to %.1f ps, own latency %.1f ps, slice registers at %.1f ps" \
            $corner [tcl::mathfunc::min {*}$slice_arrivals] [tcl::mathfunc::max {*}$slice_arrivals] $inside $slice_mean]
        puts [format "clocks %s: %d port registers %.1f to %.1f ps, mean %.1f ps, %+.1f ps from the slice registers" \
            $corner [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            $port_mean [expr {$port_mean - $slice_mean}]]
    }
}

# Standard cells other than taps and fillers, and the clock buffers among
# them.
proc report_cell_count {block stage} {
    set cells 0
    set clock_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
            continue
        }
        incr cells
        if {[string match clkbuf* [$inst getName]]} {
            incr clock_cells
        }
    }
    puts "$stage: $cells cells, $clock_cells of them clock buffers"
}

proc report_corner_slack {corners} {
    foreach corner $corners {
        puts [format "slack %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
}

# Detailed routing, called again on its own wires while markers are left and
# their count keeps falling, because one call stops when its iterations are
# spent even where a further call would close the route.
proc route_detail {drc_report} {
    set previous -1
    for {set call 1} {$call <= 3} {incr call} {
        detailed_route \
            -output_drc $drc_report \
            -droute_end_iter 16 \
            -bottom_routing_layer M2 \
            -top_routing_layer M7 \
            -verbose 1
        set report [open $drc_report]
        set markers [regexp -all -line {^\s*violation type:} [read $report]]
        close $report
        puts "route: $markers router violations after call $call"
        if {$markers == 0 || ($previous >= 0 && $markers >= $previous)} {
            break
        }
        set previous $markers
    }
}
