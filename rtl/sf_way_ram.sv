// ============================================================================
// sf_way_ram.sv : way SRAM with BIST and initialization mux
// ============================================================================

module sf_way_ram
  import sf_pkg::*;
(
  input  logic                 clk,

  // ---------------------------------------------------------------- lookup and drain
  input  logic                 enable,
  input  logic                 write,
  input  logic [SET_BITS-1:0]  address,
  input  logic [CODE_BITS-1:0] write_data,
  output logic [CODE_BITS-1:0] read_data,

  // ---------------------------------------------------------------- BIST
  input  logic                 bist_active,
  input  logic                 bist_enable,
  input  logic                 bist_write,
  input  logic [SET_BITS-1:0]  bist_address,
  input  logic                 bist_value,
  input  logic                 bist_check,
  input  logic                 bist_expect,
  output logic                 bist_mismatch
);

  logic                 ram_enable;
  logic                 ram_write;
  logic [SET_BITS-1:0]  ram_address;
  logic [CODE_BITS-1:0] ram_write_data;

  assign ram_enable     = bist_active ? bist_enable  : enable;
  assign ram_write      = bist_active ? bist_write   : write;
  assign ram_address    = bist_active ? bist_address : address;
  assign ram_write_data = bist_active ? {CODE_BITS{bist_value}} : write_data;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   (ram_write_data),
    .rd_out  (read_data)
  );

  assign bist_mismatch = bist_check && (read_data != {CODE_BITS{bist_expect}});

endmodule
