// ============================================================================
// sf_ack_ram.sv : acknowledgment SRAM with BIST and initialization mux
// ============================================================================

module sf_ack_ram (
  input  logic         clk,

  // ---------------------------------------------------------------- sequencer
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,

  // ---------------------------------------------------------------- BIST
  input  logic         bist_active,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [5:0]   bist_address,
  input  logic         bist_value,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic         bist_mismatch
);

  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_address;
  logic [255:0] ram_write_data;

  assign ram_enable     = bist_active ? bist_enable  : enable;
  assign ram_write      = bist_active ? bist_write   : write;
  assign ram_address    = bist_active ? bist_address : address;
  assign ram_write_data = bist_active ? {256{bist_value}} : write_data;

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   (ram_write_data),
    .rd_out  (read_data)
  );

  assign bist_mismatch = bist_check && (read_data != {256{bist_expect}});

endmodule
