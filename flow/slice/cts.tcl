# ============================================================================
# cts.tcl : sf_slice clock tree, scan enable tree, repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage placed func {ss ff}
set block [ord::get_db_block]

set_dont_use [dont_use_cells $slice_name]
set_routing_layers -signal M2-M6 -clock M2-M6

# The platform prices clock wires at 51 ohm/um. The trunks are routed on
# M5, at 19 ohm/um, so the tree is built and timed with that layer.
set_wire_rc -clock -layer M5

# ============================================================================
# Clock tree
# ============================================================================

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off the clock net
# here and hung on the register tree once it stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clock_pins $pin
        $pin disconnect
    }
}

# The skew and slew bounds come as the router's own options in CTS_ARGS.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tree_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]

clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list $clock_buffers \
    {*}$tree_args

# ---------------------------------------------------------------- SRAM clock pins
# Each SRAM gets a buffer of its own on the net that feeds the leaf buffer
# nearest its clock pin, so that it sits at the depth of the registers. The
# pin loads 25 fF, as much as a whole leaf of flops.
proc ungated_tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
            lappend nets {*}[ungated_tree_nets $output]
        }
    }
    return $nets
}

proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            return 1
        }
    }
    return 0
}

set clock_net [[$block findBTerm clk] getNet]
set leaves {}
foreach net [ungated_tree_nets $clock_net] {
    if {$net eq $clock_net || ![drives_registers $net]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend leaves [$iterm getInst]
        }
    }
}
puts "cts: [llength $leaves] ungated leaf buffers"

foreach pin $sram_clock_pins {
    lassign [$pin getAvgXY] -> pin_x pin_y
    set best_distance 1e30
    set best_leaf NULL
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best_leaf $leaf
        }
    }
    set feed_net [[$best_leaf findITerm A] getNet]
    $pin connect $feed_net
    set sram_name [[$pin getInst] getName]
    set leaf_master [[$best_leaf getMaster] getName]
    insert_buffer -buffer_cell $leaf_master \
        -load_pins [list "$sram_name/clk"] \
        -location [list [um $pin_x] [um $pin_y]] \
        -buffer_name sram_clkbuf -net_name sram_clk
    puts [format "cts: %s on %s beside leaf %s, %.1f um" $sram_name [$feed_net getName] \
        [$best_leaf getName] [um [expr {int($best_distance)}]]]
}

detailed_placement

# ============================================================================
# Scan enable tree
# ============================================================================

# Left to placement repair, the far SE pins broke the slew limit once
# routed. The margin leaves room for the wires to come, and the SDC read
# below puts the case analysis back.
scan_enable_repair scan_en 20 -placement
detailed_placement

# ============================================================================
# Constraints behind the tree
# ============================================================================

# Port budgets count from the mean arrival at the registers, which exists
# only now, so the SDC is read again on the tree's parasitics with the tree
# marked as built.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# ============================================================================
# Repair at both corners
# ============================================================================

repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8
repair_test_hold 8 scan_en
detailed_placement
check_placement

save_stage $build_dir cts

estimate_parasitics -placement
report_design_area
report_clock_skew
report_clock_latency
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
