# ============================================================================
# report.tcl : sf_slice timing of a saved stage in one mode
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set stage  $::env(REPORT_STAGE)
set mode   $::env(REPORT_MODE)
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "ss"}]
open_stage $stage $mode $corner

# A routed stage brings the SPEF that its own session extracted.
proc annotate_parasitics {stage} {
    global build_dir
    if {$stage in {routed final}} {
        read_spef $build_dir/$stage.spef
    } elseif {$stage ne "placed"} {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    } else {
        estimate_parasitics -placement
    }
}
annotate_parasitics $stage

# Behind the tree the SDC is read again on these parasitics, so that each
# port budget counts from the register nearest the mean clock arrival.
# The loads that it sets take effect once the parasitics are annotated
# again.
if {$stage ne "placed"} {
    set ::clock_tree_built 1
    read_sdc $::env(SLICE_SDC_[string toupper $mode])
    set_propagated_clock [all_clocks]
    annotate_parasitics $stage
}

set report $build_dir/${stage}_$mode[expr {$corner eq "ss" ? "" : "_$corner"}].rpt
report_tns                                       > $report
report_wns                                       >> $report
report_worst_slack -max                          >> $report
report_worst_slack -min                          >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
if {$stage ne "placed"} {
    report_clock_skew    >> $report
    report_clock_latency >> $report

    # ---------------------------------------------------------------- clock pin slew
    set worst_slew 0.0
    set worst_pin  ""
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin  [get_full_name $pin]
        }
    }
    set channel [open $report a]
    puts $channel [format "worst clock pin slew %.1f ps at %s" $worst_slew $worst_pin]
    close $channel
}
