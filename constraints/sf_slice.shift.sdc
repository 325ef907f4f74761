# ============================================================================
# sf_slice.shift.sdc : slice constraints, scan shift mode
# ============================================================================

set_units -time ps -capacitance fF

# ============================================================================
# Clock clk_scan
# ============================================================================

create_clock -name clk_scan -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# ============================================================================
# Mode
# ============================================================================

# scan_en is left free, so that both the shift cycles (scan flops load SI,
# clock gates open) and the capture cycle (scan flops load D, clock gates
# follow their enables) are timed on the test clock. The slice has no test
# mode pin.

# ============================================================================
# Boundary cells and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# At the top a south row slice drives its north edge outputs, and a north
# row slice its result outputs, over about 190 um of M7 across the other
# row, where no cell can stand. That is 28 fF of wire and a buffer, so
# every output is sized for 40 fF.
set_load 40 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ============================================================================
# Port budgets against clk_scan
# ============================================================================
# The top stitches the slice chains to its own and to the scan ports, with
# up to a die's width of wire between them. Each side of a slice port gets
# 4 ns of the 10 ns shift cycle, and the slice keeps 2 ns.

source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival clk_scan]

# ---------------------------------------------------------------- scan
set_input_delay  {*}$scan_edge -max 4000 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$scan_edge -min 0    [get_ports scan_en]
set_input_delay  {*}$scan_edge -min 40   [get_ports {scan_in[*]}]
set_output_delay {*}$scan_edge -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min 0    [get_ports {scan_out[*]}]

# ---------------------------------------------------------------- other ports
# The functional ports hold still while the chains shift, but their
# registers are still clocked, so they get the same budget. Every input,
# scan_in too, comes from a register of the top, so it changes no sooner
# than 40 ps after the clock, as in the functional mode.
set slice_inputs {
    rst_n req_valid req_data[*] split_valid split_data[*] commit_taken
    result_credit bisnp_credit birsp_valid birsp_data[*]
    bist_start inject_single inject_double
}
set slice_outputs {
    req_credit req_release_credit req_read_credit split_credit commit_valid commit_data[*]
    result_valid result_data[*] bisnp_valid bisnp_data[*] birsp_credit
    slice_ready bist_busy bist_done bist_refused bist_fail[*] event_*
}
set_input_delay  {*}$scan_edge -max 4000 [get_ports $slice_inputs]
set_input_delay  {*}$scan_edge -min 40   [get_ports $slice_inputs]
set_output_delay {*}$scan_edge -max 4000 [get_ports $slice_outputs]
set_output_delay {*}$scan_edge -min 0    [get_ports $slice_outputs]
