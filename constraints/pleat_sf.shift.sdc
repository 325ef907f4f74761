# ============================================================================
# pleat_sf.shift.sdc : top constraints, scan shift mode
# ============================================================================

set_units -time ps -capacitance fF

# ============================================================================
# Clock clk_scan
# ============================================================================

# In test mode the mux in the divider wrapper passes clk to the AXI domain,
# so this one clock shifts every chain and clocks every capture.
create_clock -name clk_scan -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# ============================================================================
# Clock axi_aclk
# ============================================================================

# The AXI master sees clk_scan at axi_aclk in this mode, passed by the test
# clock mux, and clk_axi in the functional mode. The pin carries the clock
# itself, so it is a forwarded clock here too. Timed as data against the
# mean register arrival, its hold would only compare the mux's bypass with
# the core tree.
create_generated_clock -name axi_aclk -source [get_ports clk] -master_clock clk_scan -divide_by 1 [get_ports axi_aclk]
set_clock_uncertainty -setup 27 [get_clocks axi_aclk]
set_clock_uncertainty -hold 8 [get_clocks axi_aclk]

# ============================================================================
# Mode
# ============================================================================

# The test clock mux selects clk in this mode. scan_en is left free, so that
# both the shift cycles (scan flops load SI, clock gates open) and the
# capture cycle (scan flops load D, clock gates follow their enables) are
# timed on the test clock.
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Boundary cells and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Port budgets against clk_scan
# ============================================================================
# Each side of a port gets 4 ns of the 10 ns shift cycle. The functional
# ports hold still while the chains shift, but their registers are still
# clocked and capture, so they get the same budget.

source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival clk_scan]

set timed_inputs  [get_ports -filter "direction == input" {scan_en scan_in* host_* mc_* dedup_* axi_*}]
set timed_outputs [get_ports -filter "direction == output" {scan_out* host_* mc_* dedup_* axi_*ready axi_bvalid axi_bresp* axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay  {*}$scan_edge -max 4000 $timed_inputs
set_input_delay  {*}$scan_edge -min 0    $timed_inputs
set_output_delay {*}$scan_edge -max 4000 $timed_outputs
set_output_delay {*}$scan_edge -min 0    $timed_outputs

# ---------------------------------------------------------------- asynchronous resets
# Each reset reaches only the asynchronous pins of its synchronizer, which
# releases it two clock edges later, so hold is not checked.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_axi_n]
set_false_path -hold -from [get_ports rst_axi_n]
