# ============================================================================
# check_sdc.tcl : a hand-off SDC read on its level's final netlist
# ============================================================================

source flow/common/views.tcl

read_timing_views $::env(PLATFORM_DIR) ss
foreach view $::env(CHECK_BLOCK_LIBS) {
    read_liberty $view
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# Every command of the SDC must run and every name in it must match. A name
# that matches nothing is only a warning, so the log is read for warnings
# after this line.
puts "check_sdc: reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "check_sdc: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
