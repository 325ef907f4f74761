// ============================================================================
// psf_dedup_port.sv : split routing and remap-commit arbitration
// ============================================================================

module psf_dedup_port
  import sf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 slices_ready,
  output logic                                 transfer_seen,

  input  logic                                 dedup_split_valid,
  output logic                                 dedup_split_ready,
  input  logic [SPLIT_BITS-1:0]                dedup_split_data,
  output logic [SLICES-1:0]                    slice_split_valid,
  output logic [SPLIT_BITS-1:0]                slice_split_data,
  input  logic [SLICES-1:0]                    slice_split_credit,

  input  logic [SLICES-1:0]                    slice_commit_valid,
  input  logic [SLICES-1:0][SCOMMIT_BITS-1:0]  slice_commit_data,
  output logic [SLICES-1:0]                    slice_commit_taken,
  output logic                                 dedup_commit_valid,
  input  logic                                 dedup_commit_ready,
  output logic [COMMIT_BITS-1:0]               dedup_commit_data,
  output logic                                 commit_event,

  input  logic [SLICES-1:0][$clog2(RESULT_CREDITS+2)-1:0] results_held,
  input  logic [SLICES-1:0]                    results_sent
);

  localparam int CREDIT_BITS = $clog2(SPLIT_QUEUE_DEPTH + 1);
  localparam int HELD_BITS   = $clog2(RESULT_CREDITS + 2);

  // ---------------------------------------------------------------- port enable
  logic port_open;
  logic port_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= slices_ready;
    end
  end

  assign port_enable = port_open && rst_n;

  // ---------------------------------------------------------------- split input register
  logic                  split_ready_q;
  logic                  split_transfer;
  logic                  split_valid_q;
  logic                  split_routed;
  logic [SPLIT_BITS-1:0] split_q;
  logic [SLICES-1:0]     split_slice;
  logic [SLICES-1:0]     split_slice_q;
  logic [SLICES-1:0]     split_send;
  logic                  split_sent;
  logic                  split_valid_next;
  logic                  split_clk;
  logic                  split_out_clk;

  assign dedup_split_ready = split_ready_q && port_enable;
  assign split_transfer    = dedup_split_valid && split_ready_q && port_open;

  sf_clock_gate u_split_gate (
    .clk         (clk),
    .enable      (split_transfer || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (split_clk)
  );

  always_ff @(posedge split_clk) begin
    split_q <= dedup_split_data;
  end

  // The slice is found in the cycle after the transfer, because the port's
  // input delay leaves too little of the cycle for the modulo.
  psf_frame_slice u_frame_slice (
    .frame        (split_q[SPLIT_FRAME_LSB +: FRAME_BITS]),
    .slice_select (split_slice)
  );

  // ---------------------------------------------------------------- split credits
  logic [SLICES-1:0]                  split_credit_q;
  logic [SLICES-1:0]                  split_credit_ok;
  logic [SLICES-1:0][CREDIT_BITS-1:0] split_credits;
  logic [SLICES-1:0][CREDIT_BITS-1:0] split_credits_next;

  assign split_send       = {SLICES{split_valid_q && split_routed}} & split_slice_q & split_credit_ok;
  assign split_sent       = |split_send;
  assign split_valid_next = split_transfer || (split_valid_q && !split_sent);

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      split_credits_next[slice] = split_credits[slice]
                                - CREDIT_BITS'(split_send[slice])
                                + CREDIT_BITS'(split_credit_q[slice]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_valid_q     <= 1'b0;
      split_ready_q     <= 1'b0;
      split_routed      <= 1'b0;
      split_slice_q     <= '0;
      slice_split_valid <= '0;
      split_credit_q    <= '0;
      split_credit_ok   <= '1;
      for (int slice = 0; slice < SLICES; slice++) begin
        split_credits[slice] <= CREDIT_BITS'(SPLIT_QUEUE_DEPTH);
      end
    end else begin
      split_valid_q     <= split_valid_next;
      split_ready_q     <= !split_valid_next;
      split_routed      <= split_valid_q && !split_sent;
      split_slice_q     <= split_slice;
      slice_split_valid <= split_send;
      split_credit_q    <= slice_split_credit;
      split_credits     <= split_credits_next;
      for (int slice = 0; slice < SLICES; slice++) begin
        split_credit_ok[slice] <= split_credits_next[slice] != '0;
      end
    end
  end

  // every slice sees the same data, only its own valid
  sf_clock_gate u_split_out_gate (
    .clk         (clk),
    .enable      (split_sent || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (split_out_clk)
  );

  always_ff @(posedge split_out_clk) begin
    slice_split_data <= split_q;
  end

  // ---------------------------------------------------------------- first transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_seen <= 1'b0;
    end else if (split_transfer) begin
      transfer_seen <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- results ahead of each commit
  // A slice raises commit_valid only once its earlier results have left it,
  // but they may still wait in its result port. The results held there when
  // the commit is first seen are counted down by their transfers on mc_, and
  // only then is the commit opened. The port's figures are a cycle late, so
  // the first count also takes away the transfer reported with it.
  logic [SLICES-1:0]                commit_seen;
  logic [SLICES-1:0]                commit_counted;
  logic [SLICES-1:0]                commit_open;
  logic [SLICES-1:0][HELD_BITS-1:0] results_ahead;
  logic [SLICES-1:0][HELD_BITS-1:0] ahead_base;
  logic [SLICES-1:0][HELD_BITS-1:0] ahead_next;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      ahead_base[slice] = commit_counted[slice] ? results_ahead[slice] : results_held[slice];
      ahead_next[slice] = ahead_base[slice] - HELD_BITS'(results_sent[slice] && ahead_base[slice] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_counted <= '0;
      commit_open    <= '0;
      results_ahead  <= '0;
    end else begin
      commit_counted <= commit_seen;
      results_ahead  <= ahead_next;
      for (int slice = 0; slice < SLICES; slice++) begin
        commit_open[slice] <= commit_seen[slice] && (ahead_next[slice] == '0);
      end
    end
  end

  // ---------------------------------------------------------------- commit arbitration
  logic [SLICES-1:0]      commit_claimed;
  logic [SLICES-1:0]      commit_owner;
  logic [SLICES-1:0]      commit_request;
  logic [SLICES-1:0]      commit_grant;
  logic                   commit_out_valid;
  logic                   commit_out_free;
  logic                   commit_load;
  logic                   commit_transfer;
  logic [SCOMMIT_BITS-1:0] commit_selected;
  logic [SLICE_BITS-1:0]  commit_slice;
  logic                   commit_clk;

  // A slice is claimed from its grant until its registered commit_valid
  // falls, so that one commit is never offered twice. The claim also covers
  // the cycle after that fall, in which commit_open is still high.
  // The output register is loaded only while it is empty, never in the
  // cycle of a transfer, so that dedup_commit_ready drives no clock gate
  // enable. Commits leave at most one every two cycles.
  assign commit_request     = commit_open & ~commit_claimed;
  assign dedup_commit_valid = commit_out_valid && port_enable;
  assign commit_transfer    = commit_out_valid && port_open && dedup_commit_ready;
  assign commit_out_free    = !commit_out_valid;
  assign commit_load        = commit_out_free && (|commit_request);

  psf_rr_arbiter #(
    .COUNT (SLICES)
  ) u_commit_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (commit_request),
    .advance (commit_out_free),
    .grant   (commit_grant)
  );

  always_comb begin
    commit_selected = '0;
    commit_slice    = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      commit_selected = commit_selected | ({SCOMMIT_BITS{commit_grant[slice]}} & slice_commit_data[slice]);
      commit_slice    = commit_slice | ({SLICE_BITS{commit_grant[slice]}} & SLICE_BITS'(slice));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_seen        <= '0;
      commit_claimed     <= '0;
      commit_owner       <= '0;
      commit_out_valid   <= 1'b0;
      slice_commit_taken <= '0;
      commit_event       <= 1'b0;
    end else begin
      commit_seen <= slice_commit_valid;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (commit_load && commit_grant[slice]) begin
          commit_claimed[slice] <= 1'b1;
        end else if (!commit_seen[slice]) begin
          commit_claimed[slice] <= 1'b0;
        end
      end
      if (commit_load) begin
        commit_owner <= commit_grant;
      end
      commit_out_valid   <= commit_load || (commit_out_valid && !commit_transfer);
      slice_commit_taken <= {SLICES{commit_transfer}} & commit_owner;
      commit_event       <= commit_transfer;
    end
  end

  sf_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  // the slice index and the uncorrectable mark take the top four bits
  always_ff @(posedge commit_clk) begin
    dedup_commit_data <= {commit_selected[SCOMMIT_BITS-1],
                          commit_slice,
                          commit_selected[SCOMMIT_BITS-2:0]};
  end

endmodule
