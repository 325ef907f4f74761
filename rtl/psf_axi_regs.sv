// ============================================================================
// psf_axi_regs.sv : AXI4-Lite slave and register file in clk_axi
// ============================================================================

module psf_axi_regs
  import sf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    axi_awvalid,
  output logic                    axi_awready,
  input  logic [7:0]              axi_awaddr,
  input  logic                    axi_wvalid,
  output logic                    axi_wready,
  input  logic [31:0]             axi_wdata,
  input  logic [3:0]              axi_wstrb,
  output logic                    axi_bvalid,
  input  logic                    axi_bready,
  output logic [1:0]              axi_bresp,
  input  logic                    axi_arvalid,
  output logic                    axi_arready,
  input  logic [7:0]              axi_araddr,
  output logic                    axi_rvalid,
  input  logic                    axi_rready,
  output logic [31:0]             axi_rdata,
  output logic [1:0]              axi_rresp,

  input  logic [4:0][15:0]        counters,
  input  logic [23:0]             status,
  input  logic [SLICES*(WAYS+1)-1:0] bist_fail,

  output logic                    bist_level,
  output logic                    single_level,
  output logic                    double_level,
  output logic [SLICE_BITS-1:0]   inject_slice,
  output logic [4:0]              clear_level
);

  // ---------------------------------------------------------------- address map
  localparam logic [7:0]  ADDR_ID            = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL       = 8'h04;
  localparam logic [7:0]  ADDR_STATUS        = 8'h08;
  localparam logic [7:0]  ADDR_BIST_FAIL0    = 8'h0C;
  localparam logic [7:0]  ADDR_BIST_FAIL1    = 8'h10;
  localparam logic [7:0]  ADDR_BIST_FAIL2    = 8'h14;
  localparam logic [7:0]  ADDR_CORRECTED     = 8'h18;
  localparam logic [7:0]  ADDR_UNCORRECTABLE = 8'h1C;
  localparam logic [7:0]  ADDR_STALE_BIRSPS  = 8'h20;
  localparam logic [7:0]  ADDR_READ_OVERRUNS = 8'h24;
  localparam logic [7:0]  ADDR_COMMITS       = 8'h28;
  localparam logic [7:0]  ADDR_BIST_FAIL3    = 8'h2C;

  localparam logic [31:0] ID_VALUE           = 32'h5053_4601;
  localparam logic [1:0]  RESP_OKAY          = 2'b00;
  localparam logic [1:0]  RESP_SLVERR        = 2'b10;

  // 42 to 102 bits for 6 to 16 ways
  localparam int          FAIL_BITS          = SLICES * (WAYS + 1);

  function automatic logic address_known(input logic [7:0] address);
    address_known = (address[1:0] == 2'b00) && (address <= ADDR_BIST_FAIL3);
  endfunction

  // ---------------------------------------------------------------- write channels
  logic        aw_open;
  logic        w_open;
  logic        b_valid_q;
  logic [1:0]  bresp_q;
  logic [7:0]  write_address;
  logic [5:0]  write_control;
  logic        write_whole;
  logic        aw_transfer;
  logic        w_transfer;
  logic        b_transfer;
  logic        write_now;
  logic        write_taken;
  logic [7:0]  taken_address;
  logic [5:0]  taken_control;
  logic        taken_effect;
  logic        control_write;

  assign axi_awready = aw_open && rst_n;
  assign axi_wready  = w_open && rst_n;
  assign axi_bvalid  = b_valid_q && rst_n;
  assign axi_bresp   = bresp_q;

  // The reset forces the port signals low, and the registers behind them
  // are cleared by the same reset, so the handshakes inside leave it out.
  assign aw_transfer = axi_awvalid && aw_open;
  assign w_transfer  = axi_wvalid && w_open;
  assign b_transfer  = b_valid_q && axi_bready;

  // both halves held and no response out yet
  assign write_now = !aw_open && !w_open && !b_valid_q;

  // second half of the write taken in this cycle
  assign write_taken   = (aw_transfer || w_transfer) && (aw_transfer || !aw_open) && (w_transfer || !w_open);
  assign taken_address = aw_transfer ? axi_awaddr : write_address;
  assign taken_control = w_transfer ? {axi_wdata[13:12], axi_wdata[10:8], axi_wdata[0]} : write_control;
  assign taken_effect  = write_taken && (w_transfer ? (axi_wstrb == 4'hF) : write_whole);
  assign control_write = taken_effect && (taken_address == ADDR_CONTROL);

  always_ff @(posedge clk) begin
    if (aw_transfer) begin
      write_address <= axi_awaddr;
    end
    if (w_transfer) begin
      write_control <= {axi_wdata[13:12], axi_wdata[10:8], axi_wdata[0]};
      write_whole   <= (axi_wstrb == 4'hF);
    end
  end

  // The levels rise on the edge that takes the second half of the write. A
  // core reset stops clk_axi from the next cycle on, and a level raised any
  // later would reach clk_core only after the reset. Each level is high for
  // one clk_axi cycle and two writes are at least three cycles apart, so
  // every write gives one rising edge in clk_core.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_open      <= 1'b1;
      w_open       <= 1'b1;
      b_valid_q    <= 1'b0;
      bresp_q      <= RESP_OKAY;
      bist_level   <= 1'b0;
      single_level <= 1'b0;
      double_level <= 1'b0;
      inject_slice <= '0;
      clear_level  <= '0;
    end else begin
      if (aw_transfer) begin
        aw_open <= 1'b0;
      end
      if (w_transfer) begin
        w_open <= 1'b0;
      end
      if (b_transfer) begin
        aw_open   <= 1'b1;
        w_open    <= 1'b1;
        b_valid_q <= 1'b0;
      end
      if (write_now) begin
        b_valid_q <= 1'b1;
        bresp_q   <= address_known(write_address) ? RESP_OKAY : RESP_SLVERR;
      end

      bist_level   <= control_write && taken_control[0];
      single_level <= control_write && taken_control[4];
      double_level <= control_write && taken_control[5];
      if (control_write) begin
        inject_slice <= taken_control[3:1];
      end
      for (int counter = 0; counter < 5; counter++) begin
        clear_level[counter] <= taken_effect && (taken_address == ADDR_CORRECTED + 8'(4 * counter));
      end
    end
  end

  // ---------------------------------------------------------------- read channels
  logic         ar_open;
  logic         r_valid_q;
  logic [1:0]   rresp_q;
  logic [7:0]   read_address;
  logic [31:0]  read_value;
  logic [127:0] fail_map;
  logic         ar_transfer;
  logic         r_transfer;
  logic         read_now;

  assign axi_arready = ar_open && rst_n;
  assign axi_rvalid  = r_valid_q && rst_n;
  assign axi_rresp   = rresp_q;

  assign ar_transfer = axi_arvalid && ar_open;
  assign r_transfer  = r_valid_q && axi_rready;
  assign read_now    = !ar_open && !r_valid_q;

  // The counters, status and fail map come from clk_core registers. The
  // clocks have a fixed phase, so these are timed as one core cycle.
  assign fail_map = {{(128 - FAIL_BITS){1'b0}}, bist_fail};

  always_comb begin
    read_value = '0;
    case (read_address)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_STATUS:        read_value = {8'd0, status};
      ADDR_BIST_FAIL0:    read_value = fail_map[31:0];
      ADDR_BIST_FAIL1:    read_value = fail_map[63:32];
      ADDR_BIST_FAIL2:    read_value = fail_map[95:64];
      ADDR_CORRECTED:     read_value = {16'd0, counters[0]};
      ADDR_UNCORRECTABLE: read_value = {16'd0, counters[1]};
      ADDR_STALE_BIRSPS:  read_value = {16'd0, counters[2]};
      ADDR_READ_OVERRUNS: read_value = {16'd0, counters[3]};
      ADDR_COMMITS:       read_value = {16'd0, counters[4]};
      ADDR_BIST_FAIL3:    read_value = fail_map[127:96];
      default:            read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (ar_transfer) begin
      read_address <= axi_araddr;
    end
    if (read_now) begin
      axi_rdata <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_open   <= 1'b1;
      r_valid_q <= 1'b0;
      rresp_q   <= RESP_OKAY;
    end else begin
      if (ar_transfer) begin
        ar_open <= 1'b0;
      end
      if (read_now) begin
        r_valid_q <= 1'b1;
        rresp_q   <= address_known(read_address) ? RESP_OKAY : RESP_SLVERR;
      end
      if (r_transfer) begin
        r_valid_q <= 1'b0;
        ar_open   <= 1'b1;
      end
    end
  end

endmodule
