// ============================================================================
// psf_request_lane.sv : 16-to-1 request arbiter and mux for one slice
// ============================================================================

module psf_request_lane
  import sf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [HOSTS-1:0]                    read_request,
  input  logic [HOSTS-1:0]                    release_request,
  input  logic [HOSTS-1:0]                    release_turn,
  input  logic [HOSTS-1:0][REQ_USED_BITS-1:0] read_data,
  input  logic [HOSTS-1:0][REQ_USED_BITS-1:0] release_data,
  output logic [HOSTS-1:0]                    read_grant,
  output logic [HOSTS-1:0]                    release_grant,

  output logic                                req_valid,
  output logic [SREQ_BITS-1:0]                req_data,
  input  logic                                req_credit,
  input  logic                                req_release_credit,
  input  logic                                req_read_credit,
  output logic                                read_ready
);

  localparam int INTAKE_BITS = $clog2(INTAKE_DEPTH + 1);
  localparam int PARK_BITS   = $clog2(PARK_DEPTH + 1);

  logic                                read_allowed;
  logic                                release_ok;
  logic [HOSTS-1:0]                    release_eligible;
  logic [HOSTS-1:0]                    read_eligible;
  logic [HOSTS-1:0]                    pick_release;
  logic [HOSTS-1:0]                    request;
  logic [HOSTS-1:0]                    grant;
  logic                                request_any;
  logic [HOSTS-1:0][REQ_USED_BITS-1:0] head_data;
  logic [REQ_USED_BITS-1:0]            selected;
  logic [HOST_BITS-1:0]                selected_host;
  logic                                stage_clk;

  // ---------------------------------------------------------------- eligibility
  // A read costs a read intake credit and a park reservation, a release its
  // own intake credit. When both heads of a host want this slice, the
  // host's turn bit picks one.
  assign release_eligible = release_request & {HOSTS{release_ok}};
  assign read_eligible    = read_request & {HOSTS{read_allowed}};
  assign pick_release     = release_eligible & (~read_eligible | release_turn);
  assign request          = release_eligible | read_eligible;
  assign request_any      = |request;

  // ---------------------------------------------------------------- arbitration
  psf_rr_arbiter #(
    .COUNT (HOSTS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .advance (1'b1),
    .grant   (grant)
  );

  assign release_grant = grant & pick_release;
  assign read_grant    = grant & ~pick_release;

  // ---------------------------------------------------------------- request mux
  // The class of each host is chosen beside the arbiter, so only the 16-way
  // mux waits for the grant.
  always_comb begin
    selected      = '0;
    selected_host = '0;
    for (int host = 0; host < HOSTS; host++) begin
      head_data[host] = pick_release[host] ? release_data[host] : read_data[host];
      selected        = selected | ({REQ_USED_BITS{grant[host]}} & head_data[host]);
      selected_host   = selected_host | ({HOST_BITS{grant[host]}} & HOST_BITS'(host));
    end
  end

  // ---------------------------------------------------------------- stage 2 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= request_any;
    end
  end

  sf_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (request_any || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    req_data <= {selected_host, selected};
  end

  // ---------------------------------------------------------------- credits
  // Both next counts, with and without a grant, come from registers alone,
  // and the grant only selects one. That keeps the adders and the zero
  // tests out of the cycle of the arbiter.
  logic                   read_credit_q;
  logic                   release_credit_q;
  logic                   park_credit_q;
  logic                   read_granted;
  logic                   release_granted;
  logic [INTAKE_BITS-1:0] read_credits;
  logic [INTAKE_BITS-1:0] release_credits;
  logic [PARK_BITS-1:0]   park_credits;
  logic [INTAKE_BITS-1:0] read_idle;
  logic [INTAKE_BITS-1:0] read_taken;
  logic [INTAKE_BITS-1:0] release_idle;
  logic [INTAKE_BITS-1:0] release_taken;
  logic [PARK_BITS-1:0]   park_idle;
  logic [PARK_BITS-1:0]   park_taken;
  logic [INTAKE_BITS-1:0] read_next;
  logic [INTAKE_BITS-1:0] release_next;
  logic [PARK_BITS-1:0]   park_next;
  logic                   read_ok_next;
  logic                   release_ok_next;
  logic                   park_ok_next;

  assign read_granted    = |read_grant;
  assign release_granted = |release_grant;

  assign read_idle     = read_credits + INTAKE_BITS'(read_credit_q);
  assign read_taken    = read_credits - INTAKE_BITS'(!read_credit_q);
  assign release_idle  = release_credits + INTAKE_BITS'(release_credit_q);
  assign release_taken = release_credits - INTAKE_BITS'(!release_credit_q);
  assign park_idle     = park_credits + PARK_BITS'(park_credit_q);
  assign park_taken    = park_credits - PARK_BITS'(!park_credit_q);

  assign read_next       = read_granted ? read_taken : read_idle;
  assign release_next    = release_granted ? release_taken : release_idle;
  assign park_next       = read_granted ? park_taken : park_idle;
  assign read_ok_next    = read_granted ? (read_taken != '0) : (read_idle != '0);
  assign release_ok_next = release_granted ? (release_taken != '0) : (release_idle != '0);
  assign park_ok_next    = read_granted ? (park_taken != '0) : (park_idle != '0);

  // read_ready copies read_allowed for the host ports, which choose their
  // read offers by it. The copy keeps that load off the arbiter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_credit_q    <= 1'b0;
      release_credit_q <= 1'b0;
      park_credit_q    <= 1'b0;
      read_credits     <= INTAKE_BITS'(INTAKE_DEPTH);
      release_credits  <= INTAKE_BITS'(INTAKE_DEPTH);
      park_credits     <= PARK_BITS'(PARK_DEPTH);
      read_allowed     <= 1'b1;
      read_ready       <= 1'b1;
      release_ok       <= 1'b1;
    end else begin
      read_credit_q    <= req_credit;
      release_credit_q <= req_release_credit;
      park_credit_q    <= req_read_credit;
      read_credits     <= read_next;
      release_credits  <= release_next;
      park_credits     <= park_next;
      read_allowed     <= read_ok_next && park_ok_next;
      read_ready       <= read_ok_next && park_ok_next;
      release_ok       <= release_ok_next;
    end
  end

endmodule
