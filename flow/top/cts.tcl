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
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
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

clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list $clock_buffers \
    {*}$tree_args

fence_strip $block
detailed_placement

# ============================================================================
# Scan enable tree
# ============================================================================

scan_enable_repair scan_en 20 -placement
detailed_placement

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
# (280 to 350 ps at SS) rather than by its mean of 250 ps, so the slices'
# own registers run 60 to 115 ps ahead of the top's port registers. A slice
# that leads by more than 120 ps at SS gets buffers ahead of its clock pin,
# beside its leaf buffer. Closing the lead fully cleared the hold misses on
# the result data but cost 80 ps of setup on the slice valid outputs into
# clock gate enables, so a lead of 100 ps is kept.
set slice_delay_cell BUFx4_ASAP7_75t_R
set slice_lead 100.0
foreach slice {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5} {
    set clock_pin [get_pins $slice/clk]
    for {set added 0} {$added < 12} {incr added} {
        set lag [expr {[port_clock_mean ss] - [clock_arrival $clock_pin ss] - [slice_latency ss]}]
        if {$lag < $slice_lead + 20.0} {
            break
        }
        set leaf [slice_clock_driver $block $slice]
        lassign [$leaf getLocation] x y
        insert_buffer -buffer_cell $slice_delay_cell -load_pins $clock_pin \
            -location [list [um $x] [um $y]] -buffer_name ${slice}_clock_delay
        estimate_parasitics -placement
    }
    puts [format "cts: %s clock delayed by %d buffers, %.1f ps left to the port registers" $slice $added $lag]
}

detailed_placement
estimate_parasitics -placement
report_port_clocks $block {ss ff}

# ============================================================================
# Repair at both corners
# ============================================================================

# Setup repair keeps the placement's rule of sizing and buffering alone, so
# that the netlist still pairs with the RTL.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap -setup_margin 10
repair_timing -hold -hold_margin 8
detailed_placement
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
