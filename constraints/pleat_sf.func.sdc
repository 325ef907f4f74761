# ============================================================================
# pleat_sf.func.sdc : top constraints, functional mode
# ============================================================================

set_units -time ps -capacitance fF

# ============================================================================
# Clock clk_core
# ============================================================================

create_clock -name clk_core -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# ============================================================================
# Clock clk_axi
# ============================================================================

# Divide by 2 in the divider wrapper. The clock is defined on the buffer
# behind the divider register, because the tree builder fails on a clock
# defined on the register's own output. Paths between clk_core and clk_axi
# are timed as synchronous, since both come from one source edge.
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 [get_pins *u_divide_buf/Y]
set_clock_uncertainty -setup 27 [get_clocks clk_axi]
set_clock_uncertainty -hold 8 [get_clocks clk_axi]

# The AXI master sees clk_axi at axi_aclk in this mode, and clocks its side
# of the port on it, so it is a clock of its own at the pin. In the shift
# mode the pin carries clk_scan.
create_generated_clock -name axi_aclk -source [get_pins *u_divide_buf/Y] -divide_by 1 [get_ports axi_aclk]
set_clock_uncertainty -setup 27 [get_clocks axi_aclk]
set_clock_uncertainty -hold 8 [get_clocks axi_aclk]

# ============================================================================
# Mode
# ============================================================================

# The divider clocks the AXI domain in this mode, scan shift is off and
# every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Port budgets
# ============================================================================
# The delays are the specification's outside budgets, from the mean clock
# arrival at the port registers.

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set axi_edge  [at_mean_arrival clk_axi]

# ---------------------------------------------------------------- host ports
set_input_delay  {*}$core_edge -max 364 [get_ports -filter "direction == input" host_*]
set_input_delay  {*}$core_edge -min 0   [get_ports -filter "direction == input" host_*]
set_output_delay {*}$core_edge -max 364 [get_ports -filter "direction == output" host_*]
set_output_delay {*}$core_edge -min 0   [get_ports -filter "direction == output" host_*]

# ---------------------------------------------------------------- memory channels
set_input_delay  {*}$core_edge -max 409 [get_ports -filter "direction == input" mc_*]
set_input_delay  {*}$core_edge -min 0   [get_ports -filter "direction == input" mc_*]
set_output_delay {*}$core_edge -max 409 [get_ports -filter "direction == output" mc_*]
set_output_delay {*}$core_edge -min 0   [get_ports -filter "direction == output" mc_*]

# ---------------------------------------------------------------- dedup engine
set_input_delay  {*}$core_edge -max 500 [get_ports -filter "direction == input" dedup_*]
set_input_delay  {*}$core_edge -min 0   [get_ports -filter "direction == input" dedup_*]
set_output_delay {*}$core_edge -max 500 [get_ports -filter "direction == output" dedup_*]
set_output_delay {*}$core_edge -min 0   [get_ports -filter "direction == output" dedup_*]

# ---------------------------------------------------------------- AXI4-Lite, against clk_axi
set axi_outputs [get_ports -filter "direction == output" {axi_*ready axi_bvalid axi_bresp* axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay  {*}$axi_edge -max 910 [get_ports -filter "direction == input" axi_*]
set_input_delay  {*}$axi_edge -min 0   [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$axi_edge -max 910 $axi_outputs
set_output_delay {*}$axi_edge -min 0   $axi_outputs


# ---------------------------------------------------------------- scan
# In this mode the chains pass through SI pins that scan_en = 0 ignores.
# They still get half a cycle each side, so that no endpoint is left open.
set_input_delay  {*}$core_edge -max 455 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core_edge -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_edge -max 455 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0   [get_ports {scan_out[*]}]

# A chain passes from each slice to the next through a lockup latch, which
# passes its data on the falling edge into the next slice's scan_in.
# With scan_en held at 0 the slice's first scan flop selects D, but the
# slice's timing model cannot see that case, so these links would be timed
# as half-cycle paths that never carry data in this mode. Their setup is
# therefore not checked here, and the shift mode times them. Hold stays
# checked on them.
set_false_path -setup -to [get_pins {u_slice_?/scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# The SI pins of the top's own scan flops load nothing while scan_en is 0
# either, and the chain link into the south strip crosses the slices in
# more than a cycle. Case analysis on scan_en turns off only the scan
# flop's SI arcs that are conditioned on SE. Its unconditioned default arcs
# keep every SI pin timed (20,766 in run T10, six of them short of setup by
# up to 300 ps at SS without this line). The equivalence proof of the
# stitched top with scan_en held at 0 (equiv-top-stitched) shows that no
# chain link acts here. Before the scan swap there are no SI pins.
set scan_inputs [get_pins -quiet */SI]
if {[llength $scan_inputs] > 0} {
    set_false_path -setup -to $scan_inputs
}

# ---------------------------------------------------------------- slice resets
set slice_syncs   [get_cells {u_core_reset_sync.slices*.u_slice.*}]
set slice_outputs [get_pins -of_objects [get_cells {u_slice_?}] -filter "direction == output"]

# Each slice ANDs its valid, credit and ready outputs with rst_n and with a
# ready register that rst_n clears and that rises only after the 256-cycle
# initialization pass. A release of rst_n therefore never changes one of
# those outputs in the next cycle, so the paths from the slice synchronizers
# through the slice outputs are false. The assertion of the reset is
# asynchronous. The slice's assertion ready_low_after_release checks in
# every testbench run that ready is low in the cycle after the release.
set_false_path -from $slice_syncs -through $slice_outputs

# ---------------------------------------------------------------- asynchronous resets
# Each reset reaches only the asynchronous pins of its synchronizer, which
# releases it two clock edges later, so hold is not checked. A bound of
# one period of its domain keeps the wire from the west edge short.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 1818 -ignore_clock_latency -from [get_ports rst_axi_n]
set_false_path -hold -from [get_ports rst_axi_n]
