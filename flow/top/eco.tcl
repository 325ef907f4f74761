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

proc read_routed_parasitics {} {
    global build_dir
    foreach corner {ss ff} {
        read_spef -corner $corner $build_dir/5_2_route.spef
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

# The strip is clocked over M7 runs across both slice rows, which the tree
# builder and the placement estimate price at the plain M7 width. Once
# extracted, the wide runs bring the strip registers about 40 ps ahead of
# the registers at the other ports, which costs the mc_ready paths their
# setup and puts the mc_ output registers outside the port skew limit. The
# run drivers get buffers ahead of them, in the band, until the strip
# registers lead the mean over the other port registers by less than
# 15 ps. Each buffer adds about 27 ps, and a strip a little early keeps the
# hold of the result data at FF.
proc mean_arrival {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set time [clock_arrival $pin ss]
        if {$time ne ""} {
            set total [expr {$total + $time}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

set strip_group [$block findGroup south_strip]
set strip_pins {}
foreach inst [$strip_group getInsts] {
    if {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
        lappend strip_pins [get_pins [$inst getName]/CLK]
    }
}

set port_cells [dict create]
foreach pin [concat [get_fanout -from [get_ports -filter "direction == input" {host_* mc_* dedup_*}] -endpoints_only -flat] \
                    [get_fanin -to [get_ports -filter "direction == output" {host_* mc_* dedup_*}] -startpoints_only -flat]] {
    if {[get_property $pin is_port]} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $port_cells $name]} {
        continue
    }
    set inst [$block findInst [exact $name]]
    if {$inst ne "NULL" && [$inst getGroup] eq "NULL"} {
        dict set port_cells $name [get_pins -quiet [exact $name/CLK]]
    }
}
set band_pins [lsearch -all -inline -not [dict values $port_cells] {}]
set band_mean [mean_arrival $band_pins]

# The runs into the strip are the clock nets under the trunk rule whose
# driver stands in the band.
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

set strip_delay_cell BUFx4_ASAP7_75t_R
set strip_lead_limit 15.0
for {set added 0} {$added < 12} {incr added} {
    set lead [expr {$band_mean - [mean_arrival $strip_pins]}]
    if {$lead < $strip_lead_limit} {
        break
    }
    foreach driver $run_drivers {
        lassign [$driver getLocation] x y
        insert_buffer -buffer_cell $strip_delay_cell -load_pins [get_pins [$driver getName]/A] \
            -location [list [um $x] [um $y]] -buffer_name strip_clock_delay
    }
}
puts [format "eco: %d strip clock runs delayed by %d buffers, %.1f ps left to the %d band port registers at %.1f ps" \
    [llength $run_drivers] $added $lead [llength $band_pins] $band_mean]

# ============================================================================
# Repair on the global routes
# ============================================================================

# Setup repair sizes and buffers only, as in every stage before. Changed
# nets lose their wires and are routed again.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap -setup_margin 5
repair_timing -hold -hold_margin 8
repair_test_hold 8 scan_en test_mode
detailed_placement
check_placement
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
