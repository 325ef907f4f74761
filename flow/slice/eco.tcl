# ============================================================================
# eco.tcl : sf_slice threshold swaps on the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage routed func {ss ff}
set block [ord::get_db_block]

set corners {ss ff}
proc read_routed_parasitics {} {
    global build_dir corners
    foreach corner $corners {
        read_spef -corner $corner $build_dir/routed.spef
    }
}
read_routed_parasitics
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FUNC)
set_propagated_clock [all_clocks]
read_routed_parasitics

proc report_slack {label} {
    global corners
    foreach corner $corners {
        puts [format "eco %s %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $label $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min]]
    }
}
report_slack before

# ============================================================================
# Register threshold swaps
# ============================================================================

# Sign-off's extraction of run S7 read the slice's input ends up to 3.3 ps
# worse than the router's own, so a capture register within the margin
# below moves to the next faster threshold voltage of the same flop. The
# LVT scan flop has a setup time about 10 ps shorter at SS and the same
# footprint and pins, so no wire changes. A swap is taken back where hold
# in either corner, at the register's own inputs or behind its output,
# falls below the hold margin.
set setup_margin 12.0
set hold_margin  6.0
set faster_vt    {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}

proc exact {name} {
    return [string map {[ \[ ] \]} $name]
}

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

proc register_hold {inst} {
    set worst 1e9
    set cell [sta::db_inst_to_sta $inst]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
            set worst [expr {min($worst, [pin_slack $pin min])}]
        }
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        foreach end [get_fanout -from $pin -endpoints_only -flat] {
            set worst [expr {min($worst, [pin_slack $end min])}]
        }
    }
    return $worst
}

# The path ends do not outlive a swap, so each round lists its registers
# first. A register still within the margin after its first swap moves
# again in the second round.
set swapped 0
set kept_back {}
for {set round 1} {$round <= 2} {incr round} {
    set candidates {}
    foreach end [find_timing_paths -path_delay max -corner ss -slack_max $setup_margin -group_path_count 2000 -endpoint_path_count 1] {
        set cell [get_cells -quiet -of_objects [get_property $end endpoint]]

        # An SRAM pin or an output port has no faster variant, so the
        # register that launches the path is swapped in its place. A
        # register behind an output port goes no further than LVT, because
        # each step takes hold margin from the top's registers at FF.
        if {[llength $cell] == 1} {
            set end_inst [sta::sta_to_db_inst $cell]
            if {$end_inst eq "NULL" || [[$end_inst getMaster] isBlock]} {
                set cell [get_cells -quiet -of_objects [get_property $end startpoint]]
                set start_inst [sta::sta_to_db_inst $cell]
                if {$end_inst eq "NULL" && $start_inst ne "NULL"
                    && ![string match *_ASAP7_75t_R [[$start_inst getMaster] getName]]} {
                    continue
                }
            }
        }
        if {[llength $cell] == 1} {
            lappend candidates [sta::sta_to_db_inst $cell] [get_property $end slack]
        }
    }

    foreach {inst before} $candidates {
        if {$inst eq "NULL" || [$inst getName] in $kept_back} {
            continue
        }
        set master [$inst getMaster]
        if {![$master isSequential]} {
            continue
        }
        set name [$master getName]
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
        $inst swapMaster $target_master
        set hold [register_hold $inst]
        if {$hold < $hold_margin} {
            $inst swapMaster $master
            lappend kept_back [$inst getName]
            puts [format "eco: %s stays %s, hold %.1f ps as %s" [$inst getName] $name $hold $target]
            continue
        }
        incr swapped
        puts [format "eco: round %d, %s %s -> %s, setup %.1f ps before" $round [$inst getName] $name $target $before]
    }
}
puts "eco: $swapped swaps, [llength $kept_back] registers kept for hold"
report_checks -path_delay max -corner ss -format end -group_path_count 5
report_slack after

# ============================================================================
# Saved stage
# ============================================================================

check_placement
save_stage $build_dir eco
