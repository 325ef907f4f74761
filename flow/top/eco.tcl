# ============================================================================
# eco.tcl : pleat_sf strip clock alignment and repair on the routed layout
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 5_2_route {ss ff}
set block [ord::get_db_block]

read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_dont_use [dont_use_cells $top_name]
set_routing_layers -signal M2-M7 -clock M2-M7

# Sign-off extracts the DEF with every M7 wire of a nondefault rule at the
# least width, so it reads the clock trunk runs later than the router's
# extraction does (about 25 ps at the strip registers in run T12). The strip
# is aligned on the DEF's extraction, which sign-off's port skew bar reads.
proc read_routed_parasitics {} {
    global build_dir
    foreach corner {ss ff} {
        read_spef -corner $corner $build_dir/5_2_route_def.spef
    }
}

read_routed_parasitics
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_routed_parasitics
report_corner_slack {ss ff}

# ============================================================================
# Strip clock
# ============================================================================

# The strip is clocked over two M7 runs across both slice rows, one for each
# half, and the tree builder balances them on its estimate of plain M7. In
# run T12 the west half's registers came out 55 ps after the east half's,
# because the builder gave that branch five more buffers, and the old rule
# that delayed both runs together put the west half 61.6 ps after the mean
# of the port registers, over the 45.45 ps bar. The run's wire delay does
# not scale with the corner, so the strip also sits about 25 ps later
# against the mean at FF than at SS. Each run is therefore moved on its
# own port registers until the worst of them at SS and FF is least: later
# by a buffer ahead of its driver, in the band, or earlier by a faster
# threshold for the next buffer below the run.
set port_skew_limit  45.45
set strip_delay_cell BUFx4_ASAP7_75t_R

# Port registers as sign-off counts them, by their clock pins.
proc port_register_pins {} {
    set pins [dict create]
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
            dict set pins [get_full_name $clock_pin] $clock_pin
        }
    }
    return $pins
}

proc mean_arrival {pins corner} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set time [clock_arrival $pin $corner]
        if {$time ne ""} {
            set total [expr {$total + $time}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

# Register clock pins behind a clock net, through buffers and clock gates.
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[[$inst getMaster] isSequential]} {
                lappend sinks [get_full_name [sta::db_inst_to_sta $inst]]/CLK
            }
        }
    }
    return $sinks
}

set port_pins [port_register_pins]
set all_pins  [dict values $port_pins]

# The runs into the strip are the clock nets under the trunk rule whose
# driver stands in the band.
set strip_group [$block findGroup south_strip]
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set run_drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isOutputSignal] && $y > $die_middle} {
            set driver_inst [$iterm getInst]
        }
    }
    set into_strip 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getGroup] ne "NULL"} {
            set into_strip 1
        }
    }
    if {$into_strip && [info exists driver_inst] && [string match BUF* [[$driver_inst getMaster] getName]]} {
        lappend run_drivers $driver_inst
    }
    unset -nocomplain driver_inst
}

# The buffers of a run's subtree, nearest the run first.
proc run_buffers {net} {
    set buffers {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF*_L [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $buffers
}

proc clock_time {pin corner} {
    set time [clock_arrival $pin $corner]
    if {$time eq ""} {
        error "eco: no clock arrival at [get_full_name $pin]"
    }
    return $time
}

# The worst offset of the run's registers from the mean of all port
# registers, in either corner.
proc run_offset {run_pins other_sums other_count} {
    set worst 0.0
    foreach corner {ss ff} {
        set times [lmap pin $run_pins {clock_time $pin $corner}]
        set mean [expr {([dict get $other_sums $corner] + [tcl::mathop::+ {*}$times]) / ($other_count + [llength $times])}]
        foreach time $times {
            if {abs($time - $mean) > abs($worst)} {
                set worst [expr {$time - $mean}]
            }
        }
    }
    return $worst
}

set run_pin_sets [dict create]
foreach driver $run_drivers {
    set run_pins {}
    foreach sink [clock_sinks [[$driver findITerm Y] getNet]] {
        if {[dict exists $port_pins $sink]} {
            lappend run_pins [dict get $port_pins $sink]
        }
    }
    dict set run_pin_sets [$driver getName] $run_pins
}
set run_of_pin [dict create]
dict for {name pins} $run_pin_sets {
    foreach pin $pins {
        dict set run_of_pin [get_full_name $pin] $name
    }
}

foreach driver $run_drivers {
    set run_pins [dict get $run_pin_sets [$driver getName]]
    if {[llength $run_pins] == 0} {
        continue
    }
    set other_pins {}
    foreach pin $all_pins {
        set name [get_full_name $pin]
        if {![dict exists $run_of_pin $name] || [dict get $run_of_pin $name] ne [$driver getName]} {
            lappend other_pins $pin
        }
    }
    set other_sums [dict create]
    foreach corner {ss ff} {
        set times [lmap pin $other_pins {clock_time $pin $corner}]
        dict set other_sums $corner [tcl::mathop::+ {*}$times]
    }
    set other_count [llength $other_pins]
    set start [run_offset $run_pins $other_sums $other_count]
    set offset $start
    set delays 0
    set swaps 0
    set below [run_buffers [[$driver findITerm Y] getNet]]
    for {set step 0} {$step < 24} {incr step} {
        if {$offset < 0} {
            lassign [$driver getLocation] x y
            set buffer [insert_buffer -buffer_cell $strip_delay_cell -load_pins [get_pins [$driver getName]/A] \
                -location [list [um $x] [um $y]] -buffer_name strip_clock_delay]
            set moved [run_offset $run_pins $other_sums $other_count]
            if {abs($moved) >= abs($offset)} {
                # remove_buffers with no cell would take every buffer out
                set cells [get_cells [get_full_name $buffer]]
                if {[llength $cells] != 1} {
                    error "eco: delay buffer [get_full_name $buffer] not found"
                }
                remove_buffers $cells
                break
            }
            incr delays
        } else {
            if {[llength $below] == 0} {
                break
            }
            set below [lassign $below inst]
            set master [[$inst getMaster] getName]
            replace_cell [get_cells [exact [$inst getName]]] [string range $master 0 end-1]SL
            set moved [run_offset $run_pins $other_sums $other_count]
            if {abs($moved) >= abs($offset)} {
                replace_cell [get_cells [exact [$inst getName]]] $master
                break
            }
            incr swaps
        }
        set offset $moved
    }
    puts [format "eco: strip run from %s with %d port registers, worst %+.1f ps from the port mean before, %+.1f ps after %d delay buffers and %d faster buffers (bar %.2f ps)" \
        [$driver getName] [llength $run_pins] $start $offset $delays $swaps $port_skew_limit]
}

proc report_port_skew {pins stage} {
    foreach corner {ss ff} {
        set mean [mean_arrival $pins $corner]
        set offsets {}
        foreach pin $pins {
            set time [clock_arrival $pin $corner]
            if {$time ne ""} {
                lappend offsets [expr {$time - $mean}]
            }
        }
        puts [format "%s: %d port registers at %s from %+.1f to %+.1f ps of their mean" $stage [llength $offsets] \
            $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
}
report_port_skew $all_pins eco

# ============================================================================
# Repair on the global routes
# ============================================================================

# Setup repair sizes and buffers only, as in every stage before. Changed
# nets lose their wires and are routed again.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_free 10
repair_timing -setup -skip_pin_swap -setup_margin 5
repair_timing -hold -hold_margin 8
repair_test_hold 8 scan_en test_mode
place_repaired $block
check_placement
puts "eco: [assign_feed_rule $block] new feeds across both slice rows"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt

connect_supplies

route_detail $build_dir/eco_drc.rpt

set drc_report [open $build_dir/eco_drc.rpt]
set marker_count [regexp -all -line {^\s*violation type:} [read $drc_report]]
close $drc_report
puts "eco: $marker_count router violations"
if {$marker_count > 0} {
    save_stage $build_dir 5_3_eco_failed
    error "eco: $marker_count violations left by detailed routing"
}

save_stage $build_dir 5_3_eco
report_cell_count $block eco
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/5_3_eco.spef
}
report_corner_slack {ss ff}
