# ============================================================================
# report.tcl : pleat_sf final timing at one corner
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(REPORT_CORNER)
open_stage final $corner

# The SDC is read twice around the SPEF: its port budgets count from the
# mean register arrival on these wires, and its loads take effect only
# once the parasitics are read again.
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

set report $build_dir/final_$corner.rpt
report_tns                                                    > $report
report_wns                                                    >> $report
report_worst_slack -max                                       >> $report
report_worst_slack -min                                       >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3             >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew                                             >> $report
report_clock_latency                                          >> $report

puts [format "final %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
