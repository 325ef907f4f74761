# ============================================================================
# report.tcl : sf_slice timing of a saved stage in one mode
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set stage  $::env(REPORT_STAGE)
set mode   $::env(REPORT_MODE)
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "ss"}]
open_stage $stage $mode $corner
estimate_parasitics -placement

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
