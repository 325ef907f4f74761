// ============================================================================
// psf_frame_slice.sv : slice of a frame, frame number modulo 6
// ============================================================================

module psf_frame_slice
  import sf_pkg::*;
(
  input  logic [FRAME_BITS-1:0] frame,
  output logic [SLICES-1:0]     slice_select
);

  // Every 6-bit digit weighs a power of 64, which is 1 modulo 3, so the
  // frame modulo 3 is its digit sum modulo 3. Six-bit digits gave the
  // shallowest tree. Bit 0 gives the rest of modulo 6.
  localparam int DIGITS = (FRAME_BITS + 5) / 6;

  function automatic logic [1:0] digit_mod3(input logic [5:0] digit);
    digit_mod3 = 2'(digit % 6'd3);
  endfunction

  function automatic logic [1:0] add_mod3(input logic [1:0] first, input logic [1:0] second);
    logic [2:0] sum;
    sum = 3'(first) + 3'(second);
    add_mod3 = (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  logic [6*DIGITS-1:0] padded;
  logic [1:0]          digit_residue [DIGITS];
  logic [1:0]          pair_residue  [4];
  logic [1:0]          half_residue  [2];
  logic [1:0]          frame_mod3;
  logic                frame_odd;

  // digit residues
  assign padded = (6*DIGITS)'(frame);

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      digit_residue[digit] = digit_mod3(padded[6*digit +: 6]);
    end
  end

  // residue tree
  always_comb begin
    pair_residue[0] = add_mod3(digit_residue[0], digit_residue[1]);
    pair_residue[1] = add_mod3(digit_residue[2], digit_residue[3]);
    pair_residue[2] = add_mod3(digit_residue[4], digit_residue[5]);
    pair_residue[3] = digit_residue[6];
    half_residue[0] = add_mod3(pair_residue[0], pair_residue[1]);
    half_residue[1] = add_mod3(pair_residue[2], pair_residue[3]);
    frame_mod3      = add_mod3(half_residue[0], half_residue[1]);
  end

  // modulo 3 and parity to one-hot modulo 6
  assign frame_odd = frame[0];

  assign slice_select[0] = (frame_mod3 == 2'd0) && !frame_odd;
  assign slice_select[1] = (frame_mod3 == 2'd1) &&  frame_odd;
  assign slice_select[2] = (frame_mod3 == 2'd2) && !frame_odd;
  assign slice_select[3] = (frame_mod3 == 2'd0) &&  frame_odd;
  assign slice_select[4] = (frame_mod3 == 2'd1) && !frame_odd;
  assign slice_select[5] = (frame_mod3 == 2'd2) &&  frame_odd;

endmodule
