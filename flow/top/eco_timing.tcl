# ============================================================================
# eco_timing.tcl : pleat_sf setup, hold and slew ECO on extracted wires
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 5_3_eco {ss ff}
set block [ord::get_db_block]

read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_dont_use [dont_use_cells $top_name]
set_routing_layers -signal M2-M7 -clock M2-M7

proc read_eco_parasitics {} {
    global corners eco_spef
    foreach corner $corners {
        read_spef -corner $corner $eco_spef
    }
}

# The routed stage is timed on the extraction of its DEF, as sign-off
# reads it (extract_def.tcl).
set corners {ss ff}
set eco_spef $build_dir/5_3_eco_def.spef
read_eco_parasitics
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_eco_parasitics
report_corner_slack $corners

proc worst_slack_through {type corner args} {
    set paths [find_timing_paths -path_delay $type -corner $corner -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return 1e6
    }
    return [get_property [lindex $paths 0] slack]
}

# Every net and cell as it stands, so that the nets whose pins change or
# move lose their wires before detailed routing.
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
    if {[$net isSpecial]} {
        continue
    }
    dict set net_pins_before [$net getName] [net_pin_names $net]
}
set cell_places_before [dict create]
foreach inst [$block getInsts] {
    dict set cell_places_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# ============================================================================
# Scan chain ends
# ============================================================================

# Stitching puts a lockup latch after the last slice of each chain, and
# that latch launches scan_out from the falling edge, half a cycle later
# than the port's shift budget allows (sign-off read -298.7 ps at SS). The
# port leads to the tester, not to another tree, so the latch is taken out
# and the slice pin drives the port's buffers directly.
set chain_end_latches 0
foreach port [get_ports {scan_out[*]}] {
    set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
    set driver NULL
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver eq "NULL" || ![string match scan_lockup_* [[$driver getInst] getName]]} {
        continue
    }
    set latch [$driver getInst]
    set latch_net [[$latch findITerm Q] getNet]
    set slice_net [[$latch findITerm D] getNet]
    foreach iterm [$latch_net getITerms] {
        if {[$iterm getInst] ne $latch} {
            $iterm disconnect
            $iterm connect $slice_net
        }
    }
    foreach bterm [$latch_net getBTerms] {
        $bterm disconnect
        $bterm connect $slice_net
    }
    odb::dbInst_destroy $latch
    odb::dbNet_destroy $latch_net
    incr chain_end_latches
}
if {$chain_end_latches != [llength [get_ports {scan_out[*]}]]} {
    error "eco: $chain_end_latches chain end latches found for [llength [get_ports {scan_out[*]}]] scan_out ports"
}
puts "eco: $chain_end_latches chain end latches taken out"

# ============================================================================
# South row slice clocks
# ============================================================================

# Each south row slice is clocked behind a chain of delay buffers that lines
# it up with the port registers. Where its outputs miss setup and its inputs
# leave room, the chain loses one buffer at a time, which moves the whole
# slice earlier by that buffer's delay. The hold from its outputs at FF may
# fall up to 8 ps short, since those are short paths into the band that the
# hold repair below pads.
set slice_hold_repairable 8.0
set early_slices {}
foreach slice [lsort [lmap cell [get_cells {u_slice_?}] {get_full_name $cell}]] {
    set chain {}
    foreach inst [$block getInsts] {
        if {[string match ${slice}_clock_delay* [$inst getName]]} {
            lappend chain [$inst getName]
        }
    }
    set chain [lsort $chain]
    set outputs [get_pins -of_objects [get_cells $slice] -filter "direction == output"]
    set inputs  [get_pins -of_objects [get_cells $slice] -filter "direction == input && is_clock == 0"]
    foreach buffer [lrange $chain 1 end] {
        set output_setup [worst_slack_through max ss -through $outputs]
        set input_setup  [worst_slack_through max ss -to $inputs]
        set output_hold  [worst_slack_through min ff -through $outputs]
        set step_ss [expr {[clock_arrival [get_pins $buffer/Y] ss] - [clock_arrival [get_pins $buffer/A] ss]}]
        set step_ff [expr {[clock_arrival [get_pins $buffer/Y] ff] - [clock_arrival [get_pins $buffer/A] ff]}]
        puts [format "eco: %s outputs setup %.1f ps, inputs setup %.1f ps, outputs hold ff %.1f ps, step %.1f / %.1f ps" \
            $slice $output_setup $input_setup $output_hold $step_ss $step_ff]
        if {$output_setup >= 0 || $input_setup - $step_ss <= 40 || $output_hold - $step_ff <= -$slice_hold_repairable} {
            break
        }
        remove_buffers [get_cells $buffer]
        lappend early_slices $slice
    }
}
puts "eco: delay buffers taken out ahead of [expr {[llength $early_slices] ? $early_slices : {no slice}}]"
report_corner_slack $corners

# ============================================================================
# Hold buffers on late paths
# ============================================================================

# The hold repairs of the earlier stages worked on estimated wires and left
# chains of hold buffers on paths that now miss setup at SS while their
# hold at FF has 22 ps and more to spare. Such a buffer, whose delay at FF
# is 12 to 20 ps, is taken out, one at a time with the slack timed again.
# The pass runs again after the setup repair, on the paths that it left
# short.
set setup_target 10.0
set hold_spare   22.0

proc relieve_hold_buffers {setup_target hold_spare} {
    set late_paths [find_timing_paths -path_delay max -corner ss -slack_max $setup_target \
        -group_path_count 2000 -endpoint_path_count 1]
    set hold_buffers [dict create]
    foreach path $late_paths {
        foreach point [get_property $path points] {
            set cell [get_cells -of_objects [get_property $point pin]]
            if {[string match hold* [get_full_name $cell]]} {
                dict set hold_buffers [get_full_name $cell] 1
            }
        }
    }
    # A hold buffer on a port's net is that port's own buffer, which
    # sign-off's port buffer check needs. Taken out here, it came back in
    # the next stage where the legalizer found room, 360 um away in the
    # band (mc_ready[2], first try of run T13).
    set block [ord::get_db_block]
    set relieved 0
    foreach name [dict keys $hold_buffers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        if {[llength [[[$inst findITerm A] getNet] getBTerms]] > 0 || [llength [[[$inst findITerm Y] getNet] getBTerms]] > 0} {
            continue
        }
        if {[worst_slack_through min ff -through [get_pins $name/Y]] > $hold_spare} {
            remove_buffers [get_cells $name]
            incr relieved
        }
    }
    puts "eco: $relieved of [dict size $hold_buffers] hold buffers on late paths taken out"
}

relieve_hold_buffers $setup_target $hold_spare
report_corner_slack $corners

# ============================================================================
# Clock gate enables
# ============================================================================

# The gates of the BI buffers and the dedup commit take their enable late
# in the cycle, and the setup time of a DC gate falls from about 107 ps in
# RVT to 60 to 72 ps in SLVT. A gate whose enable has less than 30 ps takes
# the SLVT cell of the same size, which has the same footprint and pins,
# and its registers then get their clock a few ps earlier. The margin is
# wider than for the other ends because these enables lie behind the slice
# runs, whose delay moves by several ps each time a neighbour is routed
# again (below).
set gate_setup_target 30.0
set gate_swaps 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match ICG* $master_name] || [string match *_SL $master_name]} {
        continue
    }
    set enable [get_pins -quiet [exact [$inst getName]]/ENA]
    if {[llength $enable] == 0 || [worst_slack_through max ss -to $enable] >= $gate_setup_target} {
        continue
    }
    set faster [[ord::get_db] findMaster [regsub {_(R|L)$} $master_name _SL]]
    if {$faster ne "NULL"} {
        $inst swapMaster $faster
        incr gate_swaps
    }
}
puts "eco: $gate_swaps clock gates moved to SLVT"
report_corner_slack $corners

# ============================================================================
# Long runs from the slices
# ============================================================================

# The route stage gives every slice output run across the other row twice
# the M7 spacing. A run whose neighbours still bring it over 30 fF here is
# routed again, and so are the runs beside it that grow past the limit
# after that (second round below).
set run_cap_limit 30.0
if {[$block findNonDefaultRule slice_run] eq "NULL"} {
    create_ndr -name slice_run -spacing {M7 *2}
}
set slice_runs {}
foreach pin [get_pins -of_objects [get_cells {u_slice_?}] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
        continue
    }
    with_output_to_variable text [list report_net -corner ss $net]
    if {[regexp {Total capacitance: [-0-9.]+-([-0-9.]+)} $text -> cap] && $cap > $run_cap_limit} {
        lappend slice_runs [get_full_name $net]
        puts [format "eco: slice run %s, %.1f fF" [get_full_name $net] $cap]
    }
}
foreach name $slice_runs {
    assign_ndr -ndr slice_run -net $name
}
puts "eco: [llength $slice_runs] slice runs over $run_cap_limit fF get the wide spacing"

# ============================================================================
# Repair
# ============================================================================

repair_design_free 10
repair_timing -setup -skip_pin_swap -setup_margin $setup_target
relieve_hold_buffers $setup_target $hold_spare
repair_timing -hold -hold_margin 4
repair_test_hold 4 scan_en test_mode
report_corner_slack $corners

# A few hold ends can stay short of the margin after the repair. Each gets
# a delay cell ahead of its pin, as long as its setup at SS can pay for it.
set hold_cell BUFx2_ASAP7_75t_R
set hold_patches 0
foreach path [find_timing_paths -path_delay min -corner ff -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[worst_slack_through max ss -to $pin] < 30} {
        puts "eco: no room for a hold cell at [get_full_name $pin]"
        continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $hold_cell -load_pins $pin -location [list [um $x] [um $y]] \
        -buffer_name hold_patch -net_name hold_patch_net
    incr hold_patches
}
puts "eco: $hold_patches single hold buffers added"
report_corner_slack $corners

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
        || $name in $slice_runs}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set inst_name [$inst getName]
            if {![dict exists $cell_places_before $inst_name]
                || [dict get $cell_places_before $inst_name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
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
puts "eco: wires taken off $rewired changed nets"
puts "eco: [assign_feed_rule $block] new feeds across both slice rows"

global_route -end_incremental -congestion_report_file $build_dir/eco_timing_congestion.rpt

# The first pass is kept to 6 iterations. Markers that outlast them sit
# between nets that the retries below route again from the start, and in
# one layout the shorts stood at 1,005 from the third iteration to the
# eighth.
detailed_route \
    -output_drc $build_dir/eco_timing_drc.rpt \
    -droute_end_iter 6 \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -verbose 1

# Markers that two calls leave in place sit between nets that the router
# keeps on the same M7 tracks over a slice (two shorts of long runs over
# u_slice_5 after the straight clock runs of the first ECO stage). Those
# nets lose their wires and guides and are routed again from the start.
# A slice run among them also loses the wide spacing. In one layout four
# output runs of u_slice_0 and u_slice_2, each on the M7 track of an input
# run of the same slice (rst_n, split_data), kept 1,340 shorts with it.
# The later repairs read their coupling as extracted.
proc marked_nets {report} {
    set stream [open $report]
    set text [read $stream]
    close $stream
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni $names} {
            lappend names $name
        }
    }
    return $names
}

for {set retry 1} {$retry <= 2} {incr retry} {
    set names [marked_nets $build_dir/eco_timing_drc.rpt]
    if {[llength $names] == 0} {
        break
    }
    global_route -start_incremental
    set plain 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr plain
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: $plain slice runs at router markers back to the normal spacing"
    global_route -end_incremental -congestion_report_file $build_dir/eco_timing_congestion_retry.rpt
    route_detail $build_dir/eco_timing_drc.rpt
    puts "eco: [llength $names] nets at router markers routed again, retry $retry"
}

set drc_report [open $build_dir/eco_timing_drc.rpt]
set marker_count [regexp -all -line {^\s*violation type:} [read $drc_report]]
close $drc_report
puts "eco: $marker_count router violations"
if {$marker_count > 0} {
    save_stage $build_dir 5_4_eco_timing_failed
    error "eco: $marker_count violations left by detailed routing"
}

# ---------------------------------------------------------------- second spacing round
# Runs routed again beside the spaced ones can grow past the limit. Those
# get the wide spacing too and are routed once more.
set round_spef $build_dir/5_4_eco_round.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $round_spef
foreach corner $corners {
    read_spef -corner $corner $round_spef
}
set grown_runs {}
foreach pin [get_pins -of_objects [get_cells {u_slice_?}] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || [get_full_name $net] in $slice_runs} {
        continue
    }
    with_output_to_variable text [list report_net -corner ss $net]
    if {[regexp {Total capacitance: [-0-9.]+-([-0-9.]+)} $text -> cap] && $cap > $run_cap_limit} {
        lappend grown_runs [get_full_name $net]
        puts [format "eco: grown slice run %s, %.1f fF" [get_full_name $net] $cap]
    }
}
puts "eco: [llength $grown_runs] slice runs grew past $run_cap_limit fF"
if {[llength $grown_runs] > 0} {
    global_route -start_incremental
    foreach name $grown_runs {
        assign_ndr -ndr slice_run -net $name
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $build_dir/eco_timing_congestion_2.rpt
    detailed_route \
        -output_drc $build_dir/eco_timing_drc.rpt \
        -droute_end_iter 16 \
        -bottom_routing_layer M2 \
        -top_routing_layer M7 \
        -verbose 1
    set drc_report [open $build_dir/eco_timing_drc.rpt]
    set marker_count [regexp -all -line {^\s*violation type:} [read $drc_report]]
    close $drc_report
    puts "eco: $marker_count router violations after the second round"
    if {$marker_count > 0} {
        save_stage $build_dir 5_4_eco_timing_failed
        error "eco: $marker_count violations left by detailed routing"
    }
}

# ============================================================================
# Results
# ============================================================================

save_stage $build_dir 5_4_eco_timing
report_cell_count $block eco_timing
