// ============================================================================
// psf_core_regs.sv : control pulses and error counters in clk_core
// ============================================================================

module psf_core_regs
  import sf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    bist_level,
  input  logic                    single_level,
  input  logic                    double_level,
  input  logic [SLICE_BITS-1:0]   inject_slice,
  input  logic [4:0]              clear_level,

  input  logic [SLICES-1:0]       corrected_events,
  input  logic [SLICES-1:0]       uncorrectable_events,
  input  logic [SLICES-1:0]       stale_events,
  input  logic [HOSTS-1:0]        misrouted_events,
  input  logic [HOSTS-1:0]        overrun_events,
  input  logic                    commit_event,

  output logic                    bist_start,
  output logic [SLICES-1:0]       inject_single,
  output logic [SLICES-1:0]       inject_double,
  output logic [4:0][15:0]        counters
);

  localparam int LEVELS = 8;

  logic [LEVELS-1:0]     level;
  logic [LEVELS-1:0]     level_q;
  logic [LEVELS-1:0]     level_previous;
  logic [LEVELS-1:0]     rising;
  logic [SLICE_BITS-1:0] inject_slice_q;
  logic [4:0]            clear;

  // ---------------------------------------------------------------- edge detection of the clk_axi levels
  // Both registers reset high, so a level that stayed high through a core
  // reset (clk_axi is stopped then) gives no pulse when the reset ends.
  assign level  = {clear_level, double_level, single_level, bist_level};
  assign rising = level_q & ~level_previous;
  assign clear  = rising[7:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_q        <= '1;
      level_previous <= '1;
      inject_slice_q <= '0;
      bist_start     <= 1'b0;
      inject_single  <= '0;
      inject_double  <= '0;
    end else begin
      level_q        <= level;
      level_previous <= level_q;
      inject_slice_q <= inject_slice;
      bist_start     <= rising[0];
      for (int slice = 0; slice < SLICES; slice++) begin
        inject_single[slice] <= rising[1] && (inject_slice_q == SLICE_BITS'(slice));
        inject_double[slice] <= rising[2] && (inject_slice_q == SLICE_BITS'(slice));
      end
    end
  end

  // ---------------------------------------------------------------- counters
  psf_event_counter #(
    .EVENTS (SLICES)
  ) u_corrected (
    .clk    (clk),
    .rst_n  (rst_n),
    .events (corrected_events),
    .clear  (clear[0]),
    .value  (counters[0])
  );

  psf_event_counter #(
    .EVENTS (SLICES)
  ) u_uncorrectable (
    .clk    (clk),
    .rst_n  (rst_n),
    .events (uncorrectable_events),
    .clear  (clear[1]),
    .value  (counters[1])
  );

  psf_event_counter #(
    .EVENTS (SLICES + HOSTS)
  ) u_stale (
    .clk    (clk),
    .rst_n  (rst_n),
    .events ({misrouted_events, stale_events}),
    .clear  (clear[2]),
    .value  (counters[2])
  );

  psf_event_counter #(
    .EVENTS (HOSTS)
  ) u_overruns (
    .clk    (clk),
    .rst_n  (rst_n),
    .events (overrun_events),
    .clear  (clear[3]),
    .value  (counters[3])
  );

  psf_event_counter #(
    .EVENTS (1)
  ) u_commits (
    .clk    (clk),
    .rst_n  (rst_n),
    .events (commit_event),
    .clear  (clear[4]),
    .value  (counters[4])
  );

endmodule
