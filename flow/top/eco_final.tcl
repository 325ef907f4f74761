# ============================================================================
# eco_final.tcl : pleat_sf last setup fixes on the sign-off extraction
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 5_5_eco_close {ss ff}
set block [ord::get_db_block]

read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_dont_use [dont_use_cells $top_name]
set_routing_layers -signal M2-M7 -clock M2-M7

set corners  {ss ff}
set eco_spef $build_dir/5_5_eco_close_def.spef
proc read_final_parasitics {} {
    global corners eco_spef
    foreach corner $corners {
        read_spef -corner $corner $eco_spef
    }
}
read_final_parasitics
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_final_parasitics
report_corner_slack $corners

set setup_margin 8.0
set hold_margin  6.0

# ---------------------------------------------------------------- slack helpers
proc pin_slack {pin type} {
    set slack 1e9
    foreach edge {rise fall} {
        set value [get_property $pin slack_${type}_$edge]
        if {$value ne "" && $value ne "INF"} {
            set slack [expr {min($slack, $value)}]
        }
    }
    return $slack
}

# Worst hold, in either corner, at every end behind the given output pins.
proc hold_behind {pins} {
    set worst 1e9
    foreach pin $pins {
        foreach end [get_fanout -from $pin -endpoints_only -flat] {
            set worst [expr {min($worst, [pin_slack $end min])}]
        }
    }
    return $worst
}

proc register_hold {cell} {
    set hold [hold_behind [get_pins -of_objects $cell -filter "direction == output"]]
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property $input is_clock]} {
            set hold [expr {min($hold, [pin_slack $input min])}]
        }
    }
    return $hold
}

proc late_ends {margin} {
    return [find_timing_paths -path_delay max -corner ss -slack_max $margin -group_path_count 2000 -endpoint_path_count 1]
}

# ---------------------------------------------------------------- nets and cells as they stand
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
# Hold buffers on late paths
# ============================================================================

# The earlier stages take a hold buffer off a late path only where the
# path has 22 ps of hold to spare. Here each hold buffer on a path within
# the setup margin is taken off, and put back at its place where that
# takes hold in either corner, at an end behind it, below the margin or
# lower where it was below already.
set hold_buffers [dict create]
foreach end [late_ends $setup_margin] {
    foreach point [get_property $end points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {[llength $cell] == 1 && [string match hold* [get_full_name $cell]]} {
            dict set hold_buffers [get_full_name $cell] 1
        }
    }
}
set removed 0
foreach name [dict keys $hold_buffers] {
    set inst [$block findInst $name]
    set cell [get_cells -quiet [exact $name]]
    if {$inst eq "NULL" || [llength $cell] != 1} {
        continue
    }
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    if {[llength [[[$inst findITerm A] getNet] getBTerms]] > 0 || [llength [[[$inst findITerm Y] getNet] getBTerms]] > 0} {
        continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins [exact $name]/Y]] -filter "direction == input"]
    set hold_before [hold_behind $loads]
    remove_buffers $cell
    set hold [hold_behind $loads]
    if {$hold < $hold_margin && $hold < $hold_before - 0.5} {
        insert_buffer -buffer_cell [$master getName] -load_pins $loads -location [list [um $x] [um $y]] \
            -buffer_name hold_kept
        puts [format "eco_final: %s kept, hold %.1f ps without it" $name $hold]
        continue
    }
    incr removed
}
puts "eco_final: $removed of [dict size $hold_buffers] hold buffers on late paths taken off"
report_corner_slack $corners

# ============================================================================
# Register threshold swaps
# ============================================================================

# A flop at the end of a path within the setup margin, or at the start of
# a path to an output port within it, moves to the next faster threshold
# voltage of the same cell, up to SLVT. The LVT scan flop has a
# setup time about 10 ps and a clock-to-output time about 20 ps shorter
# than the RVT one at SS, with the same footprint and pins. A swap is
# taken back where it takes hold in either corner, at the register's
# inputs or behind its outputs, below the margin or lower where it was
# below already.
set faster_vt {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set swaps 0
set kept_back {}

proc swap_rounds {first last} {
    global faster_vt swaps kept_back setup_margin hold_margin
    for {set round $first} {$round <= $last} {incr round} {
        set candidates {}
        foreach end [late_ends $setup_margin] {
            set pin [get_property $end endpoint]
            if {[get_property $pin is_port]} {
                set pin [get_property $end startpoint]
            }
            set cell [get_cells -quiet -of_objects $pin]
            if {[llength $cell] == 1} {
                lappend candidates [sta::sta_to_db_inst $cell]
            }
        }

        foreach inst [lsort -unique $candidates] {
            if {$inst eq "NULL" || [$inst getName] in $kept_back} {
                continue
            }
            set master [$inst getMaster]
            set name [$master getName]
            if {![$master isSequential] || ![regexp {^(SDF|DFF)} $name]} {
                continue
            }
            set target ""
            foreach {from to} $faster_vt {
                if {[string match *$from $name]} {
                    set target [string range $name 0 end-[string length $from]]$to
                    break
                }
            }
            set target_master [[ord::get_db] findMaster $target]
            if {$target eq "" || $target_master eq "NULL"} {
                continue
            }
            set cell [sta::db_inst_to_sta $inst]
            set hold_before [register_hold $cell]
            $inst swapMaster $target_master
            set hold [register_hold $cell]
            if {$hold < $hold_margin && $hold < $hold_before - 0.5} {
                $inst swapMaster $master
                lappend kept_back [$inst getName]
                puts [format "eco_final: %s stays %s, hold %.1f ps as %s" [$inst getName] $name $hold $target]
                continue
            }
            incr swaps
            puts [format "eco_final: round %d, %s %s -> %s" $round [$inst getName] $name $target]
        }
    }
}

swap_rounds 1 2
puts "eco_final: $swaps register swaps, [llength $kept_back] registers kept for hold"
report_corner_slack $corners

# ============================================================================
# Clock delays at late ends
# ============================================================================

# A clock gate enable or a flop input still within the setup margin gets
# its clock later by a buffer in front of its clock pin, one buffer at a
# time, while the gates and registers behind those pins keep the hold
# margin at their data and enable inputs and the setup margin on the paths
# that they launch. Sign-off counts an output budget from the late arrival
# at the reference register and the router's timer from the early one with
# pessimism removed, so sign-off read the dedup commit outputs of run T11
# 50 to 52 ps better than the router (+51.9 ps against -0.1 ps). The test
# takes 40 ps of that on paths to output ports. Scan inputs are left out:
# their hold is repaired below, on the scan path alone.
set output_view_offset 40.0
proc clocked_registers {inst} {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
        return [list [sta::db_inst_to_sta $inst]]
    }
    set registers {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[[$load getMaster] isSequential]} {
                lappend registers [sta::db_inst_to_sta $load]
            } elseif {[string match BUF* [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm Y] getNet]
            }
        }
    }
    return $registers
}

proc data_hold {registers} {
    set hold 1e9
    foreach register $registers {
        foreach input [get_pins -of_objects $register -filter "direction == input"] {
            set pin_name [get_property $input lib_pin_name]
            if {![get_property $input is_clock] && $pin_name ni {SI SE}} {
                set hold [expr {min($hold, [pin_slack $input min])}]
            }
        }
    }
    return $hold
}

proc launched_setup {registers own_pins} {
    global worst_launched
    set setup 1e9
    foreach register $registers {
        foreach output [get_pins -of_objects $register -filter "direction == output"] {
            foreach end_pin [get_fanout -from $output -endpoints_only -flat] {
                if {[get_property $end_pin is_port]} {
                    set slack [expr {[pin_slack $end_pin max] + $::output_view_offset}]
                } elseif {[get_full_name $end_pin] ni $own_pins} {
                    set slack [pin_slack $end_pin max]
                } else {
                    continue
                }
                if {$slack < $setup} {
                    set setup $slack
                    set worst_launched [get_full_name $end_pin]
                }
            }
        }
    }
    return $setup
}

set clock_delay_cell  BUFx2_ASAP7_75t_R
set clock_delay_short BUFx2_ASAP7_75t_SL
set clock_delay_limit 3
set clock_delays 0

# ---------------------------------------------------------------- port register skew
# Sign-off holds the port registers within 45.45 ps of their mean clock
# arrival. A later clock moved the dedup commit outputs to +45.9 ps of that
# mean in run T12, so a delay now stops where a port register behind it
# would pass port_skew_guard at either corner. The guard leaves 10 ps for
# the mean's shift in sign-off's own count.
set port_skew_guard 35.0

# An end counts as late within 1 ps of zero, which the finish stage's fill
# takes (the dedup commit gate from 0.0 to -0.47 ps in the first build of
# run T13). A delay that a port register behind it cannot take is tried
# again with the shorter SLVT buffer.
set late_limit 1.0
set port_pins [dict create]
foreach pin [concat [get_fanout -from [get_ports -filter "direction == input" {host_* mc_* dedup_*}] -endpoints_only -flat] \
                    [get_fanin -to [get_ports -filter "direction == output" {host_* mc_* dedup_*}] -startpoints_only -flat]] {
    if {[get_property $pin is_port]} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
        continue
    }
    set clock_pin [get_pins -quiet [exact [get_full_name $cell]/CLK]]
    if {[llength $clock_pin] == 1} {
        dict set port_pins [get_full_name $cell] $clock_pin
    }
}
set port_means [dict create]
foreach corner $corners {
    set arrivals [lmap pin [dict values $port_pins] {clock_arrival $pin $corner}]
    dict set port_means $corner [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
puts [format "eco_final: %d port registers, mean clock arrival %.1f ps at SS and %.1f ps at FF" \
    [dict size $port_pins] [dict get $port_means ss] [dict get $port_means ff]]

# The latest port register among the given ones, against the mean.
proc port_skew {registers} {
    global port_pins port_means corners
    set worst -1e9
    foreach register $registers {
        set name [get_full_name $register]
        if {![dict exists $port_pins $name]} {
            continue
        }
        foreach corner $corners {
            set offset [expr {[clock_arrival [dict get $port_pins $name] $corner] - [dict get $port_means $corner]}]
            set worst [expr {max($worst, $offset)}]
        }
    }
    return $worst
}

# Late ends move together where they share a path start or where the
# registers of one launch into another, each clock net among them behind a
# buffer of its own: the dedup commit's arbiter launches into its own next
# state and into the enables of the commit gates, and paths among the
# members keep their timing.
proc delay_late_ends {pass} {
    global setup_margin hold_margin clock_delay_cell clock_delay_limit clock_delays parent
    set late_members {}
    foreach end [late_ends $::late_limit] {
        set pin [get_property $end endpoint]
        if {[get_property $pin is_port] || [get_property $pin lib_pin_name] in {SI SE}} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set clock_pin [get_pins -quiet [exact [get_full_name $cell]]/CLK]
        set inst [sta::sta_to_db_inst $cell]
        if {[llength $clock_pin] != 1 || ![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
            continue
        }
        lappend late_members [list $cell $pin [get_full_name [get_property $end startpoint]]]
    }

    # union of members by shared start and by launch
    set parent [dict create]
    proc cluster_root {index} {
        global parent
        while {[dict get $parent $index] != $index} {
            set index [dict get $parent $index]
        }
        return $index
    }
    set end_index [dict create]
    set start_index [dict create]
    for {set index 0} {$index < [llength $late_members]} {incr index} {
        dict set parent $index $index
        lassign [lindex $late_members $index] cell pin start
        dict set end_index [get_full_name $pin] $index
    }
    for {set index 0} {$index < [llength $late_members]} {incr index} {
        lassign [lindex $late_members $index] cell pin start
        set linked {}
        if {[dict exists $start_index $start]} {
            lappend linked [dict get $start_index $start]
        } else {
            dict set start_index $start $index
        }
        foreach register [clocked_registers [sta::sta_to_db_inst $cell]] {
            foreach output [get_pins -of_objects $register -filter "direction == output"] {
                foreach end_pin [get_fanout -from $output -endpoints_only -flat] {
                    if {[dict exists $end_index [get_full_name $end_pin]]} {
                        lappend linked [dict get $end_index [get_full_name $end_pin]]
                    }
                }
            }
        }
        foreach other $linked {
            dict set parent [cluster_root $other] [cluster_root $index]
        }
    }
    set clusters [dict create]
    for {set index 0} {$index < [llength $late_members]} {incr index} {
        lassign [lindex $late_members $index] cell pin start
        dict lappend clusters [get_full_name [lindex [lindex $late_members [cluster_root $index]] 1]] [list $cell $pin]
    }

    dict for {start members} $clusters {
        set nets [dict create]
        set registers {}
        set hold_cells {}
        set ends {}
        foreach member $members {
            lassign $member cell pin
            set clock_pin [get_pins [exact [get_full_name $cell]]/CLK]
            dict lappend nets [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
            lappend registers {*}[clocked_registers [sta::sta_to_db_inst $cell]]
            lappend hold_cells $cell
            lappend ends $pin
        }
        set own_pins [lmap pin [concat [get_pins -of_objects $registers] $ends] {get_full_name $pin}]
        for {set step 1} {$step <= $clock_delay_limit} {incr step} {
            set slack 1e9
            foreach pin $ends {
                set slack [expr {min($slack, [pin_slack $pin max])}]
            }
            if {$slack >= $setup_margin} {
                break
            }
            foreach delay_cell [list $clock_delay_cell $::clock_delay_short] {
                set buffers [dict create]
                dict for {net loads} $nets {
                    dict set buffers $net [insert_buffer -buffer_cell $delay_cell -load_pins $loads -buffer_name clock_delay]
                }
                set hold [data_hold [concat $registers $hold_cells]]
                set setup [launched_setup $registers $own_pins]
                set skew [port_skew [concat $registers $hold_cells]]
                if {($hold >= $hold_margin && $setup >= $setup_margin && $skew <= $::port_skew_guard)
                    || $delay_cell eq $::clock_delay_short} {
                    break
                }
                dict for {net buffer} $buffers {
                    remove_buffers [get_cells [get_full_name $buffer]]
                }
            }
            if {$hold < $hold_margin || $setup < $setup_margin || $skew > $::port_skew_guard} {
                dict for {net buffer} $buffers {
                    remove_buffers [get_cells [get_full_name $buffer]]
                }
                # On the first step, a flop or gate that the members launch
                # into and that the delay would leave short joins them.
                set joined 0
                if {$step == 1 && $hold >= $hold_margin && $skew <= $::port_skew_guard && [llength $ends] < 60
                    && [llength [get_pins -quiet [exact $::worst_launched]]] == 1} {
                    set pin [get_pins [exact $::worst_launched]]
                    set cell [get_cells -of_objects $pin]
                    set clock_pin [get_pins -quiet [exact [get_full_name $cell]]/CLK]
                    set master [[sta::sta_to_db_inst $cell] getMaster]
                    if {[llength $clock_pin] == 1 && [regexp {^(SDF|DFF|ICG)} [$master getName]]
                        && [get_property $pin lib_pin_name] ni {SI SE}} {
                        dict lappend nets [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
                        lappend registers {*}[clocked_registers [sta::sta_to_db_inst $cell]]
                        lappend hold_cells $cell
                        lappend ends $pin
                        lappend members [list $cell $pin]
                        set own_pins [lmap own [concat [get_pins -of_objects $registers] $ends] {get_full_name $own}]
                        set joined 1
                    }
                }
                if {$joined} {
                    incr step -1
                    continue
                }
                puts [format "eco_final: ends with %s not delayed further, hold %.1f ps, setup %.1f ps behind them at %s, port skew %+.1f ps" \
                    $start $hold $setup $::worst_launched $skew]
                break
            }
            dict for {net buffer} $buffers {
                dict set nets $net [get_pins [get_full_name $buffer]/A]
            }
            incr clock_delays [dict size $buffers]
            puts [format "eco_final: %d ends with %s on %d clock nets, delay %d, %.1f ps before" \
                [llength $members] $start [dict size $nets] $step $slack]
        }
    }
}

# A second pass takes the ends that the first left late or made late, such
# as a gate on a leaf whose other loads moved behind a buffer.
delay_late_ends 1
delay_late_ends 2
puts "eco_final: $clock_delays clock delay buffers"
foreach corner $corners {
    set offsets [lmap pin [dict values $port_pins] {expr {[clock_arrival $pin $corner] - [dict get $port_means $corner]}}]
    puts [format "eco_final: port registers at %s from %+.1f to %+.1f ps of the first mean" $corner \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# The registers behind the later clocks launch later, so the paths that
# they now leave within the margin get faster flops too.
swap_rounds 3 4
puts "eco_final: $swaps register swaps, [llength $kept_back] registers kept for hold"

# Ends left within a few ps of zero lose about half a ps to the fill of the
# finish stage (the dedup commit gate at -0.47 ps in the first build of run
# T13). A single-drive gate on such a path takes the double drive where
# that raises the path's slack, and the logic stays as it is.
set upsized 0
foreach path [find_timing_paths -path_delay max -corner ss -slack_max 3.0 -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {[llength $cell] != 1 || ![regexp {^([A-Z0-9]+)x1_(ASAP7_75t_\w+)$} [get_property $cell ref_name] -> base flavor]} {
            continue
        }
        set stronger [get_lib_cells -quiet */${base}x2_$flavor]
        if {[llength $stronger] == 0} {
            continue
        }
        set before [get_property $path slack]
        set weaker [get_property $cell ref_name]
        replace_cell $cell [get_name [lindex $stronger 0]]
        set end [get_property $path endpoint]
        if {[pin_slack $end max] <= $before} {
            replace_cell $cell $weaker
            continue
        }
        incr upsized
    }
}
puts "eco_final: $upsized single-drive gates on paths within 3 ps taken to double drive"
foreach corner $corners {
    set offsets [lmap pin [dict values $port_pins] {expr {[clock_arrival $pin $corner] - [dict get $port_means $corner]}}]
    puts [format "eco_final: port registers at %s from %+.1f to %+.1f ps of the first mean after sizing" $corner \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# Ends still short after the later clocks get stronger buffers on their
# paths: each buffer takes the next drive of its flavour where that raises
# the end's slack, up to BUFx24. In build T15b two input port paths of host
# ports 0 and 4 ended at -11.4 and -7.1 ps with a BUFx2 among their
# buffers, where the clock of their registers could not move later within
# the port skew, and a setup repair pass at this point (T15c) gained
# nothing.
set buffer_drives {2 3 4 5 6f 8 10 12f 16f 24}
set strengthened 0
foreach path [find_timing_paths -path_delay max -corner ss -slack_max 0.0 -group_path_count 50 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {[llength $cell] != 1
            || ![regexp {^BUFx([0-9]+f?)_(ASAP7_75t_\w+)$} [get_property $cell ref_name] -> drive flavor]} {
            continue
        }
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst isDoNotTouch]} {
            continue
        }
        set original [get_property $cell ref_name]
        set best $original
        set best_slack [pin_slack $end max]
        foreach stronger [lrange $buffer_drives [expr {[lsearch $buffer_drives $drive] + 1}] end] {
            set master BUFx${stronger}_$flavor
            if {[llength [get_lib_cells -quiet */$master]] == 0} {
                continue
            }
            replace_cell $cell $master
            if {[pin_slack $end max] > $best_slack + 0.1} {
                set best $master
                set best_slack [pin_slack $end max]
            }
        }
        replace_cell $cell $best
        if {$best ne $original} {
            incr strengthened
        }
    }
}
puts "eco_final: $strengthened buffers on short paths given a stronger drive"

# Slew and load are repaired once more, with the scan enable free, and the
# scan inputs behind the later clocks get their hold back on the scan path
# alone.
repair_design_free 10
repair_timing -hold -hold_margin 4
repair_test_hold 4 scan_en test_mode
report_corner_slack $corners
report_checks -path_delay max -corner ss -format end -group_path_count 10

# ============================================================================
# Runs across both slice rows
# ============================================================================

set strip_group [$block findGroup south_strip]
set strip_top [[lindex [[$strip_group getRegion] getBoundaries] 0] yMax]

# Each run whose far loads still see more than 288 ps, the scan enable free,
# gets the treatment of the last repair stage: a BUFx24 of its own as its
# only driver, straight over its far loads, a buffer at the far end for two
# or more far loads, and three times the M7 spacing. In build T15b this
# stage's slew repair left two scan enable nets driven by a BUFx4 in the
# band straight into strip registers (344 and 368 ps).
set run_limit_um 300.0
set run_slew_target 288.0
unset_case_analysis [get_ports scan_en]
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
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock] || [[$driver getInst] isDoNotTouch]} {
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
    if {[$block findNonDefaultRule feed_run] ne "NULL"} {
        assign_ndr -ndr feed_run -net [$run_net getName]
    }
    $run_net setDoNotTouch 1
    lappend strong_runs [$run_net getName]
    puts [format "eco_final: run %s, %.1f ps at %d far loads, now driven by %s" [$net getName] $worst $far_count \
        [$run_inst getName]]
}
set_case_analysis 0 [get_ports scan_en]
puts "eco_final: [llength $strong_runs] signal runs across both rows given a driver of their own"

# ============================================================================
# Placement and routing
# ============================================================================

place_repaired $block
check_placement
connect_supplies

set rewired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $net_pins_before $name] || [dict get $net_pins_before $name] ne [net_pin_names $net]
        || $name in $strong_runs}]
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
puts "eco_final: wires taken off $rewired changed nets"
puts "eco_final: [assign_feed_rule $block] new feeds across both slice rows"

global_route -end_incremental -congestion_report_file $build_dir/eco_final_congestion.rpt

route_detail $build_dir/eco_final_drc.rpt

set drc_report [open $build_dir/eco_final_drc.rpt]
set marker_count [regexp -all -line {^\s*violation type:} [read $drc_report]]
close $drc_report
puts "eco_final: $marker_count router violations"
if {$marker_count > 0} {
    save_stage $build_dir 5_6_eco_final_failed
    error "eco_final: $marker_count violations left by detailed routing"
}

save_stage $build_dir 5_6_eco_final
report_cell_count $block eco_final
