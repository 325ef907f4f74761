# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================
# gatesyn tools/synth.tcl LEVEL OUT_DIR SDC RTL_FILES..

lassign $argv level out_dir sdc_file
set rtl_files [lrange $argv 3 end]

set platform_dir $::env(PLATFORM_DIR)

file mkdir $out_dir
set_thread_count $::env(THREADS)

# ============================================================================
# Libraries
# ============================================================================

# The slow corner only: RVT is read first, since the first library sets the
# units (ps, fF), and the SRAM views in ns and pF come last.
source [file join [file dirname [info script]] .. flow common views.tcl]
read_timing_views $platform_dir ss
read_physical_views $platform_dir
source $platform_dir/setRC.tcl

# The top sees each slice as a black box, timed by the slice's slow view
# once the slice has been placed.
set blackboxes {}
if {$level eq "pleat_sf"} {
    lappend blackboxes -blackbox sf_slice
    if {[info exists ::env(SLICE_LIB)] && [file exists $::env(SLICE_LIB)]} {
        read_liberty $::env(SLICE_LIB)
    }
}

# ============================================================================
# Cell choice
# ============================================================================

set_dont_use [dont_use_cells $level]

# Keep every register of the RTL under its own name and in its own
# polarity, so that the register checks and the scan swap can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Design
# ============================================================================

read_rtl -top $level {*}$blackboxes $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, so the
# clocks are taken to arrive at 0 rather than behind an estimated tree.
set_clock_latency 0 [all_clocks]

# Instantiated clock gates stay, even one whose enable is constant. The
# wrapper names its cell u_icg.
set clock_gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -effort high -stages $out_dir/stages

# ============================================================================
# Results
# ============================================================================

report_results                 > $out_dir/synth_results.rpt
report_cell_usage              > $out_dir/synth_cells.rpt
report_checks -path_count 20   > $out_dir/synth_paths.rpt
report_estimate -path_count 4  > $out_dir/synth_estimate.rpt
report_self_check              > $out_dir/synth_self_check.rpt
write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/synth.v
