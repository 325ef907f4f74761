// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam int  HEAD   = 24;
  localparam int  BURST  = 128;
  localparam int  TAIL   = 24;
  localparam real PERIOD = 10.0;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Only the clock, the scan ports and the mode pins are driven. Every
  // other input floats, which a shifting scan flop never reads.
`ifdef SCAN_TOP
  pleat_sf dut (
    .clk        (clk),
    .rst_core_n (1'b1),
    .rst_axi_n  (1'b1),
    .test_mode  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  sf_slice dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  int length   [CHAINS];
  int inverted [CHAINS];
  bit pattern  [CHAINS][$];
  bit seen     [CHAINS][$];

  // ---------------------------------------------------------------- pattern
  // Zeros, a random burst, then ones, so that both constants and every
  // pair of neighbouring values pass through each chain.
  function automatic void make_pattern(int cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int k = 0; k < cycles; k++) begin
        if (k < HEAD) pattern[chain].push_back(1'b0);
        else if (k < HEAD + BURST) pattern[chain].push_back(1'($urandom_range(1)));
        else pattern[chain].push_back(1'b1);
      end
    end
  endfunction

  // The first offset at which the burst leaves the chain, either polarity,
  // or -1.
  function automatic int find_burst(int chain, int cycles);
    for (int offset = 0; offset + HEAD + BURST <= cycles; offset++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1;
        for (int k = HEAD; k < HEAD + BURST && match; k++) begin
          if (seen[chain][offset + k] !== (pattern[chain][k] ^ polarity[0])) match = 0;
        end
        if (match) return offset;
      end
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------- shift
  initial begin
    int longest;
    int cycles;
    int failures;
    string level;

    longest = 0;
    failures = 0;
    level = "sf_slice";
`ifdef SCAN_TOP
    level = "pleat_sf";
`endif

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        $display("SCAN FAIL %s: no length or parity given for chain %0d", level, chain);
        $fatal(1);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + HEAD + BURST + TAIL;
    make_pattern(cycles);

    // Each cycle drives scan_in in the low phase and samples scan_out just
    // before the rising edge, once the last flop's output has settled.
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    for (int k = 0; k < cycles; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][k];
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain].push_back(scan_out[chain]);
      #1.0 clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    // ---------------------------------------------------------------- check
    // After n edges a chain of n flops shows the bit driven n cycles
    // earlier, inverted when n is odd.
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = 0;
      automatic int first_wrong = -1;
      for (int k = 0; k < HEAD + BURST + TAIL; k++) begin
        if (seen[chain][length[chain] + k] !== (pattern[chain][k] ^ inverted[chain][0])) begin
          wrong++;
          if (first_wrong < 0) first_wrong = k;
        end
      end
      if (wrong == 0) begin
        $display("scan: %s chain %0d length %0d inverted %0d, %0d bits arrived intact",
                 level, chain, length[chain], inverted[chain], HEAD + BURST + TAIL);
      end else begin
        automatic int offset = find_burst(chain, cycles);
        failures++;
        $display("scan: %s chain %0d length %0d inverted %0d, %0d of %0d bits wrong from bit %0d, first seen %b, burst %s",
                 level, chain, length[chain], inverted[chain], wrong, HEAD + BURST + TAIL, first_wrong,
                 seen[chain][length[chain] + first_wrong],
                 offset < 0 ? "never seen" : $sformatf("seen after %0d edges", offset));
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS %s: %0d chains, %0d shift cycles", level, CHAINS, cycles);
    end else begin
      $display("SCAN FAIL %s: %0d of %0d chains wrong", level, failures, CHAINS);
      $fatal(1);
    end
    $finish;
  end

endmodule
