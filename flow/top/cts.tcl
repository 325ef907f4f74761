# ============================================================================
# cts.tcl : pleat_sf clock tree, scan enable tree, repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 3_4_detail {ss ff}
set block [ord::get_db_block]

read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_dont_use [dont_use_cells $top_name]
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -clock -layer M5

# ============================================================================
# Clock tree
# ============================================================================

# The slice views carry the slice's own clock latency as its clock tree
# path, and the tree builder counts it in, so the slice clock pins are fed
# about that much ahead of the top's registers. The skew and slew bounds
# come as the router's own options in CTS_ARGS.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
                   BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set tree_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]

# ---------------------------------------------------------------- tree
# The tree builder keeps its buffers out of the exclusive strip fence, so
# every strip register hung alone on a leaf buffer in the band, 360 um up,
# at 870 ps of slew. The fence is lifted for the tree and drawn again after
# it, and the leaf buffers that clock only strip registers join it.
set strip_group [$block findGroup south_strip]
set strip_region [$strip_group getRegion]
odb::dbGroup_destroy $strip_group
odb::dbRegion_destroy $strip_region

# A gate that drives a few hundred registers through its own subtree is
# clocked that subtree's delay ahead of them, which its enable pays in
# setup (150 ps at SS in the first tree). CTS_ARGS therefore also lets the
# tree builder copy clock gates next to their registers, which keeps that
# lead near the gate's own delay.
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list $clock_buffers \
    {*}$tree_args

fence_strip $block
detailed_placement

# ---------------------------------------------------------------- runs across the slice rows
# The strip and the south row slice clock pins are reached only over a
# slice row, about 180 um of M7 with no place for a cell. Each clock net
# that spans more than the limit gets the strongest buffer as its driver,
# set straight above or below its far loads so that the run is one M7 wire
# with no jog, a buffer at the far end that takes all far loads, and twice
# the M7 spacing. The run keeps the least width: sign-off extracts the M7
# wires of a nondefault rule at that width whatever the rule draws (5,562
# ohm against the router's 2,051 ohm for a 0.160 um run in run T12), so
# the tree must meet its slew and port skew at the least width, where both
# extractions agree. In run T12 the driver stood 66 um to the side of its
# far load, and that M6 jog alone added 860 ohm to the run.
create_ndr -name clock_trunk -spacing {M7 *2}

set run_limit 120.0
set long_runs 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far_pins {}
    set far_x 0.0
    set far_y 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {[um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $run_limit} {
            lappend far_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set far_x [expr {$far_x + [um $x]}]
            set far_y [expr {$far_y + [um $y]}]
        }
    }
    if {[llength $far_pins] == 0} {
        continue
    }
    # A clock gate that drives a run gets a buffer of its own beside it
    # for the far loads, so that the gate keeps its near registers. A new
    # buffer in the strip joins the strip fence, which would otherwise push
    # it out.
    set driver_inst [$driver getInst]
    set far_count [llength $far_pins]
    set run_x [dbu [expr {$far_x / $far_count}]]
    set run_net $net
    if {[string match BUF* [[$driver_inst getMaster] getName]]} {
        replace_cell [get_cells [$driver_inst getName]] BUFx24_ASAP7_75t_L
        set run_inst $driver_inst
    } else {
        lassign [$driver_inst getLocation] x y
        set run_buffer [insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins $far_pins -load_pins_on_diff_nets \
            -location [list [um $x] [um $y]] -buffer_name clock_run]
        set run_inst [$block findInst [get_full_name $run_buffer]]
        set run_net [[$run_inst findITerm Y] getNet]
        if {[$driver_inst getGroup] ne "NULL"} {
            [$driver_inst getGroup] addInst $run_inst
        }
    }
    lassign [$run_inst getLocation] x y
    $run_inst setLocation [expr {$run_x - [[$run_inst getMaster] getWidth] / 2}] $y
    if {$far_count > 1} {
        set far_buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $far_pins -load_pins_on_diff_nets \
            -location [list [expr {$far_x / $far_count}] [expr {$far_y / $far_count}]] -buffer_name clock_far_end]
        set strip_group [$block findGroup south_strip]
        set strip_top [[lindex [[$strip_group getRegion] getBoundaries] 0] yMax]
        if {[dbu [expr {$far_y / $far_count}]] < $strip_top} {
            $strip_group addInst [$block findInst [get_full_name $far_buffer]]
        }
    }
    assign_ndr -ndr clock_trunk -net [$run_net getName]
    puts [format "cts: %s drives %d far clock pins from %s, run at x %.3f um" [$net getName] $far_count \
        [$driver_inst getName] [um $run_x]]
    incr long_runs
}
puts "cts: $long_runs clock runs across the slice rows"

detailed_placement

# ============================================================================
# Scan enable tree
# ============================================================================

scan_enable_repair scan_en 20 -placement
place_repaired $block

# ============================================================================
# Constraints behind the tree
# ============================================================================

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_port_clocks $block {ss ff}

# ---------------------------------------------------------------- slice clock delay
# The tree builder balances a slice by the late clock tree path of its view
# rather than by its mean, so the slices' own registers run up to 60 ps
# ahead of the top's port registers. A slice
# that leads by more than 15 ps at SS gets buffers beside its leaf buffer
# until its registers line up with the port registers. Where the leaf
# drives the slice alone, the buffers go ahead of the leaf, so that the
# strong leaf still drives the run across the slice row.
set slice_delay_cell BUFx4_ASAP7_75t_R
set slice_lead_limit 15.0
set port_mean [port_clock_mean ss]
foreach slice {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5} {
    set clock_pin [get_pins $slice/clk]
    for {set added 0} {$added < 12} {incr added} {
        set lag [expr {$port_mean - [clock_arrival $clock_pin ss] - [slice_latency ss]}]
        if {$lag < $slice_lead_limit} {
            break
        }
        set leaf [slice_clock_driver $block $slice]
        lassign [$leaf getLocation] x y
        set delayed_pin $clock_pin
        if {[llength [[[[$block findInst $slice] findITerm clk] getNet] getITerms]] == 2} {
            set delayed_pin [get_pins [$leaf getName]/A]
        }
        insert_buffer -buffer_cell $slice_delay_cell -load_pins $delayed_pin \
            -location [list [um $x] [um $y]] -buffer_name ${slice}_clock_delay
        estimate_parasitics -placement
    }
    puts [format "cts: %s clock delayed by %d buffers, %.1f ps left to the port registers" $slice $added $lag]
}

detailed_placement
estimate_parasitics -placement
report_port_clocks $block {ss ff}

# ---------------------------------------------------------------- test clock path
# In test mode the clock mux takes clk from a net of the core tree and skips
# the divider register and its buffer, and the tree builder balances only
# the functional path. Where the AXI registers then sit against the core
# port registers is reported (+12.5 ps at SS in run T10).
set axi_clock_pins [all_registers -clock clk_axi -clock_pins]
set_case_analysis 1 [get_ports test_mode]
set axi_arrivals [lmap pin $axi_clock_pins {clock_arrival $pin ss}]
set axi_mean [expr {[tcl::mathop::+ {*}$axi_arrivals] / [llength $axi_arrivals]}]
puts [format "cts: AXI registers %+.1f ps from the port registers in test mode" [expr {$axi_mean - [port_clock_mean ss]}]]
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- port buffers
# Setup repair takes a buffer out of a late path, a port's own buffer too,
# and the one that the last ECO stage puts back can find no room by the
# south pins in the full strip (360 um away in the band, first tries of run
# T13). Every port buffer is kept as it stands from here on.
set kept_ports 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept_ports
    }
}
puts "cts: $kept_ports port buffers kept"

# ============================================================================
# Repair at both corners
# ============================================================================

# Setup repair keeps the placement's rule of sizing and buffering alone, so
# that the netlist still pairs with the RTL.
repair_design_free 10
repair_timing -setup -skip_pin_swap -setup_margin 10
repair_timing -hold -hold_margin 8
repair_test_hold 8 scan_en test_mode
place_repaired $block
check_placement

connect_supplies
save_stage $build_dir 4_cts

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -placement
report_design_area
report_clock_skew
report_clock_latency
report_port_clocks $block {ss ff}
report_corner_slack {ss ff}
report_cell_count $block cts
report_check_types -max_slew -max_capacitance -max_fanout -violators
