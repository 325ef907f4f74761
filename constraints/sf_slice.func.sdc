# ============================================================================
# sf_slice.func.sdc : slice constraints, functional mode
# ============================================================================

set_units -time ps -capacitance fF

# ============================================================================
# Clock clk_core
# ============================================================================

create_clock -name clk_core -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# ============================================================================
# Mode
# ============================================================================

# Scan shift is off in this mode, so the scan flops load D and every clock
# gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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

# The SRAMs have a typical view only, so they get 10% either way in place
# of the 5% that the slow and fast cell views need.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ============================================================================
# Port budgets against clk_core
# ============================================================================
# The delays are the top's share of each path. A registered input keeps
# 120 ps of the 882 ps inside the slice and a registered output 200 ps.
# Each valid, credit and ready output is its register ANDed with rst_n, so
# the path from the top's reset synchronizer through the slice and back to
# the top is split 250 ps, 182 ps inside and 450 ps.

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

set input_budget  762

# A registered input changes no sooner than 40 ps after the mean clock
# arrival, since the top drives it from a register (about 33 ps from clock
# to output at the fast corner) through at least one gate. Hold repair pads
# the input paths to it, and flat timing holds the top to it.
set input_hold    40
set output_budget 682
set gated_budget  450

# ---------------------------------------------------------------- reset
# rst_n also resets every register synchronously, through a tree that has
# the remaining 632 ps.
set_input_delay  {*}$core_edge -max 250 [get_ports rst_n]
set_input_delay  {*}$core_edge -min 0   [get_ports rst_n]

# ---------------------------------------------------------------- request
set_input_delay  {*}$core_edge -max $input_budget [get_ports {req_valid req_data[*]}]
set_input_delay  {*}$core_edge -min $input_hold   [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core_edge -max $gated_budget [get_ports {req_credit req_release_credit req_read_credit}]
set_output_delay {*}$core_edge -min 0             [get_ports {req_credit req_release_credit req_read_credit}]

# ---------------------------------------------------------------- split and commit
set_input_delay  {*}$core_edge -max $input_budget  [get_ports {split_valid split_data[*] commit_taken}]
set_input_delay  {*}$core_edge -min $input_hold    [get_ports {split_valid split_data[*] commit_taken}]
set_output_delay {*}$core_edge -max $gated_budget  [get_ports {split_credit commit_valid}]
set_output_delay {*}$core_edge -min 0              [get_ports {split_credit commit_valid}]
set_output_delay {*}$core_edge -max $output_budget [get_ports {commit_data[*]}]
set_output_delay {*}$core_edge -min 0              [get_ports {commit_data[*]}]

# ---------------------------------------------------------------- lookup result
set_input_delay  {*}$core_edge -max $input_budget  [get_ports result_credit]
set_input_delay  {*}$core_edge -min $input_hold    [get_ports result_credit]
set_output_delay {*}$core_edge -max $gated_budget  [get_ports result_valid]
set_output_delay {*}$core_edge -min 0              [get_ports result_valid]
set_output_delay {*}$core_edge -max $output_budget [get_ports {result_data[*]}]
set_output_delay {*}$core_edge -min 0              [get_ports {result_data[*]}]

# ---------------------------------------------------------------- BISnp and BIRsp
set_input_delay  {*}$core_edge -max $input_budget  [get_ports {bisnp_credit birsp_valid birsp_data[*]}]
set_input_delay  {*}$core_edge -min $input_hold    [get_ports {bisnp_credit birsp_valid birsp_data[*]}]
set_output_delay {*}$core_edge -max $gated_budget  [get_ports {bisnp_valid birsp_credit}]
set_output_delay {*}$core_edge -min 0              [get_ports {bisnp_valid birsp_credit}]
set_output_delay {*}$core_edge -max $output_budget [get_ports {bisnp_data[*]}]
set_output_delay {*}$core_edge -min 0              [get_ports {bisnp_data[*]}]

# ---------------------------------------------------------------- BIST, error injection and events
set_input_delay  {*}$core_edge -max $input_budget  [get_ports {bist_start inject_single inject_double}]
set_input_delay  {*}$core_edge -min $input_hold    [get_ports {bist_start inject_single inject_double}]
set_output_delay {*}$core_edge -max $gated_budget  [get_ports slice_ready]
set_output_delay {*}$core_edge -min 0              [get_ports slice_ready]
set_output_delay {*}$core_edge -max $output_budget [get_ports {bist_busy bist_done bist_refused bist_fail[*] event_*}]
set_output_delay {*}$core_edge -min 0              [get_ports {bist_busy bist_done bist_refused bist_fail[*] event_*}]

# ---------------------------------------------------------------- scan
# In this mode the chains pass through SI pins that scan_en = 0 ignores.
# They still get half a cycle each side, so that no endpoint is left open.
set_input_delay  {*}$core_edge -max 455 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core_edge -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_edge -max 455 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0   [get_ports {scan_out[*]}]
