// ============================================================================
// sf_bist.sv : march BIST and initialization pass for slice SRAMs
// ============================================================================

module sf_bist
  import sf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic                transfer,

  // ---------------------------------------------------------------- SRAM test port
  output logic                active,
  output logic                way_enable,
  output logic                ack_enable,
  output logic                write,
  output logic [SET_BITS-1:0] address,
  output logic                value,
  output logic                way_check,
  output logic                ack_check,
  output logic                expect_value,
  input  logic [WAYS-1:0]     way_mismatch,
  input  logic                ack_mismatch,

  // ---------------------------------------------------------------- status
  output logic                initialized,
  output logic                busy,
  output logic                done,
  output logic                refused,
  output logic [WAYS:0]       fail
);

  // ---------------------------------------------------------------- march elements
  // w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0; then the
  // initialization pass, which is the w0 element with the ack SRAM zeroed too
  localparam logic [2:0] STEP_INIT    = 3'd0;
  localparam logic [2:0] STEP_W0      = 3'd1;
  localparam logic [2:0] STEP_UP_R0   = 3'd2;
  localparam logic [2:0] STEP_UP_R1   = 3'd3;
  localparam logic [2:0] STEP_DOWN_R0 = 3'd4;
  localparam logic [2:0] STEP_DOWN_R1 = 3'd5;
  localparam logic [2:0] STEP_LAST_R0 = 3'd6;
  localparam logic [2:0] STEP_IDLE    = 3'd7;

  logic [2:0]          step;
  logic                phase;
  logic                seen_transfer;
  logic                accept;
  logic                two_operations;
  logic                read_operation;
  logic                read_value;
  logic                down;
  logic                last_address;
  logic                element_end;
  logic                ack_row;

  assign accept = start && !seen_transfer;

  always_comb begin
    two_operations = 1'b0;
    read_value     = 1'b0;
    down           = 1'b0;
    case (step)
      STEP_UP_R0: begin
        two_operations = 1'b1;
      end
      STEP_UP_R1: begin
        two_operations = 1'b1;
        read_value     = 1'b1;
      end
      STEP_DOWN_R0: begin
        two_operations = 1'b1;
        down           = 1'b1;
      end
      STEP_DOWN_R1: begin
        two_operations = 1'b1;
        read_value     = 1'b1;
        down           = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign read_operation = (step == STEP_LAST_R0) || (two_operations && !phase);
  assign last_address   = down ? (address == '0) : (address == '1);
  assign element_end    = last_address && (!two_operations || phase);
  assign ack_row        = (address[SET_BITS-1:6] == '0);

  // ---------------------------------------------------------------- SRAM port
  assign active     = (step != STEP_IDLE);
  assign way_enable = active;
  assign ack_enable = active && ack_row;
  assign write      = !read_operation;
  assign value      = two_operations && !read_value;

  // ---------------------------------------------------------------- sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step          <= STEP_INIT;
      phase         <= 1'b0;
      address       <= '0;
      seen_transfer <= 1'b0;
      initialized   <= 1'b0;
      busy          <= 1'b0;
      done          <= 1'b0;
      refused       <= 1'b0;
    end else begin
      if (transfer) begin
        seen_transfer <= 1'b1;
      end
      if (start) begin
        refused <= !accept;
      end
      if (accept) begin
        step        <= STEP_W0;
        phase       <= 1'b0;
        address     <= '0;
        initialized <= 1'b0;
        busy        <= 1'b1;
        done        <= 1'b0;
      end else if (active) begin
        phase <= two_operations && !phase;
        if (element_end) begin
          case (step)
            STEP_INIT: begin
              step        <= STEP_IDLE;
              initialized <= 1'b1;
              if (busy) begin
                busy <= 1'b0;
                done <= 1'b1;
              end
            end
            STEP_LAST_R0: begin
              step <= STEP_INIT;
            end
            default: begin
              step <= step + 1'b1;
            end
          endcase
          address <= (step == STEP_UP_R1 || step == STEP_DOWN_R0) ? '1 : '0;
        end else if (!two_operations || phase) begin
          address <= down ? address - 1'b1 : address + 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- compare, one cycle after each read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_check    <= 1'b0;
      ack_check    <= 1'b0;
      expect_value <= 1'b0;
      fail         <= '0;
    end else begin
      way_check    <= !accept && active && read_operation;
      ack_check    <= !accept && active && read_operation && ack_row;
      expect_value <= read_value;
      if (accept) begin
        fail <= '0;
      end else begin
        fail <= fail | {ack_check && ack_mismatch, way_mismatch & {WAYS{way_check}}};
      end
    end
  end

endmodule
