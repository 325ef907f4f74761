// ============================================================================
// psf_host_port.sv : one host's request, BISnp and BIRsp registers
// ============================================================================

module psf_host_port
  import sf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      slices_ready,
  output logic                      transfer_seen,

  input  logic                      host_req_valid,
  output logic                      host_req_ready,
  input  logic [REQ_USED_BITS-1:0]  host_req_data,

  input  logic [SLICES-1:0]         slice_read_ready,
  output logic                      read_valid,
  output logic [SLICES-1:0]         read_slice,
  output logic [REQ_USED_BITS-1:0]  read_data,
  input  logic                      read_pop,
  output logic                      release_valid,
  output logic [SLICES-1:0]         release_slice,
  output logic [REQ_USED_BITS-1:0]  release_data,
  input  logic                      release_pop,
  output logic                      read_overrun,

  input  logic                      bisnp_take,
  input  logic [BISNP_BITS-1:0]     bisnp_take_data,
  output logic                      bisnp_room,
  output logic                      host_bisnp_valid,
  input  logic                      host_bisnp_ready,
  output logic [BISNP_BITS-1:0]     host_bisnp_data,

  input  logic                      host_birsp_valid,
  output logic                      host_birsp_ready,
  input  logic [BIRSP_BITS-1:0]     host_birsp_data,
  output logic                      birsp_valid,
  output logic [BIRSP_BITS-1:0]     birsp_data,
  input  logic                      birsp_pop
);

  localparam int QUEUE_BITS    = SLICES + REQ_USED_BITS;
  localparam int RELEASE_COUNT = $clog2(HOST_RELEASE_DEPTH + 1);
  localparam int FRAME_LSB     = REQ_LINE_LSB + LINE_BITS - FRAME_BITS;

  // ---------------------------------------------------------------- port enable
  // rst_n comes from this port's own synchronizer. The slices' readiness is
  // registered here, so that neither crosses the band on its way to a pin.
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

  // ---------------------------------------------------------------- request input register
  logic                     request_ready_q;
  logic                     request_transfer;
  logic                     request_valid_q;
  logic [REQ_USED_BITS-1:0] request_q;
  logic                     request_clk;

  // Internal transfers use port_open, which leaves the synchronized reset
  // out of these paths. A transfer counted in the cycle the reset asserts is
  // cleared by that reset, while the port itself shows ready low.
  assign host_req_ready   = request_ready_q && port_enable;
  assign request_transfer = host_req_valid && request_ready_q && port_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= request_transfer;
    end
  end

  sf_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_transfer || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_q <= host_req_data;
  end

  // ---------------------------------------------------------------- class and slice selection
  logic              request_is_read;
  logic [SLICES-1:0] request_slice;
  logic              read_push;
  logic              release_push;
  logic              read_full;
  logic              arriving_is_read;

  assign request_is_read  = (request_q[REQ_OP_LSB +: 4] == OP_RD_SHARED)
                         || (request_q[REQ_OP_LSB +: 4] == OP_RD_OWN);
  assign arriving_is_read = (host_req_data[REQ_OP_LSB +: 4] == OP_RD_SHARED)
                         || (host_req_data[REQ_OP_LSB +: 4] == OP_RD_OWN);

  psf_frame_slice u_frame_slice (
    .frame        (request_q[FRAME_LSB +: FRAME_BITS]),
    .slice_select (request_slice)
  );

  assign read_push    = request_valid_q && request_is_read && !read_full;
  assign release_push = request_valid_q && !request_is_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_overrun <= 1'b0;
    end else begin
      read_overrun <= request_valid_q && request_is_read && read_full;
    end
  end

  // ---------------------------------------------------------------- read and release queues
  logic [RELEASE_COUNT-1:0] release_count;
  logic [RELEASE_COUNT:0]   release_count_next;
  logic                     release_arriving;

  psf_read_queue #(
    .WIDTH (REQ_USED_BITS),
    .DEPTH (HOST_READ_DEPTH)
  ) u_read_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (read_push),
    .push_slice  (request_slice),
    .push_data   (request_q),
    .slice_ready (slice_read_ready),
    .pop         (read_pop),
    .head_valid  (read_valid),
    .head_slice  (read_slice),
    .head_data   (read_data),
    .full        (read_full)
  );

  psf_request_queue #(
    .WIDTH (QUEUE_BITS),
    .DEPTH (HOST_RELEASE_DEPTH)
  ) u_release_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (release_push),
    .push_data  ({request_slice, request_q}),
    .pop        (release_pop),
    .head_valid (release_valid),
    .head_data  ({release_slice, release_data}),
    .full       (),
    .count      (release_count)
  );

  // Ready needs a free release entry for the request in the input register
  // as well, because that one is pushed only in the next cycle.
  assign release_count_next = (RELEASE_COUNT+1)'(release_count)
                            + (RELEASE_COUNT+1)'(release_push)
                            - (RELEASE_COUNT+1)'(release_pop);
  assign release_arriving   = request_transfer && !arriving_is_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_ready_q <= 1'b0;
    end else begin
      request_ready_q <= (release_count_next + (RELEASE_COUNT+1)'(release_arriving))
                       < (RELEASE_COUNT+1)'(HOST_RELEASE_DEPTH);
    end
  end

  // ---------------------------------------------------------------- BISnp output and skid registers
  logic                  bisnp_out_valid;
  logic                  bisnp_skid_valid;
  logic [BISNP_BITS-1:0] bisnp_skid;
  logic                  bisnp_pop;
  logic                  out_from_take;
  logic                  out_from_skid;
  logic                  skid_load;
  logic                  bisnp_out_clk;
  logic                  bisnp_skid_clk;

  // The skid register lets the crossbar decide on registered room alone and
  // still pass one BISnp a cycle while the host keeps ready high.
  assign bisnp_room       = !bisnp_skid_valid;
  assign host_bisnp_valid = bisnp_out_valid && port_enable;
  assign bisnp_pop        = bisnp_out_valid && port_open && host_bisnp_ready;
  assign out_from_take    = bisnp_take && (!bisnp_out_valid || bisnp_pop);
  assign out_from_skid    = bisnp_pop && bisnp_skid_valid;
  assign skid_load        = bisnp_take && bisnp_out_valid && !bisnp_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bisnp_out_valid  <= 1'b0;
      bisnp_skid_valid <= 1'b0;
    end else begin
      if (out_from_take || out_from_skid) begin
        bisnp_out_valid <= 1'b1;
      end else if (bisnp_pop) begin
        bisnp_out_valid <= 1'b0;
      end

      if (skid_load) begin
        bisnp_skid_valid <= 1'b1;
      end else if (out_from_skid) begin
        bisnp_skid_valid <= 1'b0;
      end
    end
  end

  sf_clock_gate u_bisnp_out_gate (
    .clk         (clk),
    .enable      (out_from_take || out_from_skid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bisnp_out_clk)
  );

  sf_clock_gate u_bisnp_skid_gate (
    .clk         (clk),
    .enable      (skid_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bisnp_skid_clk)
  );

  always_ff @(posedge bisnp_out_clk) begin
    host_bisnp_data <= out_from_skid ? bisnp_skid : bisnp_take_data;
  end

  always_ff @(posedge bisnp_skid_clk) begin
    bisnp_skid <= bisnp_take_data;
  end

  // ---------------------------------------------------------------- BIRsp input registers
  logic                                birsp_ready_q;
  logic                                birsp_transfer;
  logic [1:0]                          birsp_held;
  logic [1:0]                          birsp_held_next;
  logic [1:0]                          birsp_kept;
  logic                                birsp_write_index;
  logic                                birsp_read_index;
  logic                                birsp_read_next;
  logic                                birsp_other;
  logic                                birsp_pass;
  logic                                birsp_passed;
  logic                                birsp_passed_index;
  logic [1:0]                          birsp_clk;
  logic [1:0][BIRSP_BITS-1:0]          birsp_entry;

  // Two entries take one BIRsp a cycle with ready from a register. The pins
  // drive the entries' inputs alone, and the crossbar reads the entry that
  // the read index names. Ready is low only while both entries are full,
  // so a transfer always finds one free.
  assign host_birsp_ready  = birsp_ready_q && port_enable;
  assign birsp_transfer    = host_birsp_valid && birsp_ready_q && port_open;
  assign birsp_write_index = birsp_held[0];
  assign birsp_other       = !birsp_read_index;

  // An entry that its slice's lane did not take is passed over once for the
  // other entry, when that one is for another slice, so a busy lane does not
  // hold the host's answer to an idle one. The passed entry is then offered
  // until it is taken, which keeps its wait bounded, and answers to one
  // slice keep their order.
  assign birsp_pass = birsp_valid && !birsp_pop && !birsp_passed && birsp_held[birsp_other] &&
                      (birsp_entry[0][BITAG_SLICE_LSB +: SLICE_BITS] != birsp_entry[1][BITAG_SLICE_LSB +: SLICE_BITS]);

  assign birsp_kept      = birsp_held & ~({birsp_read_index, !birsp_read_index} & {2{birsp_pop}});
  assign birsp_held_next = birsp_kept | ({birsp_write_index, !birsp_write_index} & {2{birsp_transfer}});

  always_comb begin
    if (birsp_pass) begin
      birsp_read_next = birsp_other;
    end else if (birsp_kept[birsp_read_index]) begin
      birsp_read_next = birsp_read_index;
    end else if (birsp_kept[birsp_other]) begin
      birsp_read_next = birsp_other;
    end else begin
      birsp_read_next = birsp_write_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      birsp_valid      <= 1'b0;
      birsp_held       <= '0;
      birsp_ready_q    <= 1'b0;
      birsp_read_index <= 1'b0;
      birsp_passed     <= 1'b0;
    end else begin
      birsp_valid      <= birsp_held_next != '0;
      birsp_held       <= birsp_held_next;
      birsp_ready_q    <= birsp_held_next != 2'b11;
      birsp_read_index <= birsp_read_next;
      if (birsp_pass) begin
        birsp_passed <= 1'b1;
      end else if (birsp_pop && (birsp_read_index == birsp_passed_index)) begin
        birsp_passed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (birsp_pass) begin
      birsp_passed_index <= birsp_read_index;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : birsp_entries
    logic [BIRSP_BITS-1:0] word;

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      ((birsp_transfer && (birsp_write_index == 1'(entry))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (birsp_clk[entry])
    );

    always_ff @(posedge birsp_clk[entry]) begin
      word <= host_birsp_data;
    end

    assign birsp_entry[entry] = word;
  end

  assign birsp_data = birsp_entry[birsp_read_index];

  // ---------------------------------------------------------------- first transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_seen <= 1'b0;
    end else if (request_transfer || birsp_transfer) begin
      transfer_seen <= 1'b1;
    end
  end

endmodule
