// ============================================================================
// sf_pkg.sv : Pleat-SF sizes, message fields and codes
// ============================================================================

package sf_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int WAYS            = 12;
  localparam int WAY_BITS        = 4;
  localparam int SETS            = 256;
  localparam int SET_BITS        = 8;
  localparam int HOSTS           = 16;
  localparam int HOST_BITS       = 4;
  localparam int SLICES          = 6;
  localparam int SLICE_BITS      = 3;
  localparam int SCAN_CHAINS     = 8;

  localparam int LINE_BITS       = 46;
  localparam int FRAME_BITS      = 40;
  localparam int DIR_TAG_BITS    = 38;
  localparam int REQ_TAG_BITS    = 16;
  localparam int SPLIT_TAG_BITS  = 20;

  localparam int SPLIT_SLOTS     = 16;
  localparam int BI_ENTRIES      = 16;
  localparam int SLOT_BITS       = 4;
  localparam int GEN_BITS        = 9;

  localparam int ENTRY_BITS      = 57;
  localparam int CODE_BITS       = 64;

  // ---------------------------------------------------------------- queues and credits
  localparam int HOST_READ_DEPTH    = 6;
  localparam int HOST_RELEASE_DEPTH = 2;
  localparam int INTAKE_DEPTH       = 8;
  localparam int PARK_DEPTH         = 16;
  localparam int SPLIT_QUEUE_DEPTH  = 4;
  localparam int BIRSP_QUEUE_DEPTH  = 8;
  localparam int RESULT_CREDITS     = 4;
  localparam int BISNP_CREDITS      = 6;
  localparam int WRITE_BUFFER_DEPTH = 6;

  // ---------------------------------------------------------------- host request, 80 bits
  localparam int REQ_BITS        = 80;
  localparam int REQ_OP_LSB      = 0;
  localparam int REQ_TAG_LSB     = 4;
  localparam int REQ_LINE_LSB    = 20;
  localparam int REQ_USED_BITS   = 66;

  localparam logic [3:0] OP_RD_SHARED   = 4'd0;
  localparam logic [3:0] OP_RD_OWN      = 4'd1;
  localparam logic [3:0] OP_WR_BACK     = 4'd2;
  localparam logic [3:0] OP_CLEAN_EVICT = 4'd3;
  localparam logic [3:0] OP_BICONFLICT  = 4'd4;

  // ---------------------------------------------------------------- BISnp, 64 bits
  localparam int BISNP_BITS      = 64;
  localparam int BISNP_OP_LSB    = 0;
  localparam int BISNP_LINE_LSB  = 1;
  localparam int BISNP_BITAG_LSB = 47;
  localparam int BITAG_BITS      = 17;

  localparam logic BISNP_INV  = 1'b0;
  localparam logic BISNP_DATA = 1'b1;

  // BI tag: slice [2:0], kind [3], index [7:4], generation [16:8]
  localparam int BITAG_SLICE_LSB = 0;
  localparam int BITAG_KIND_LSB  = 3;
  localparam int BITAG_INDEX_LSB = 4;
  localparam int BITAG_GEN_LSB   = 8;

  localparam logic KIND_BI_ENTRY = 1'b0;
  localparam logic KIND_SPLIT    = 1'b1;

  // ---------------------------------------------------------------- BIRsp, 32 bits
  localparam int BIRSP_BITS      = 32;
  localparam int BIRSP_BITAG_LSB = 0;
  localparam int BIRSP_LINE_LSB  = 17;
  localparam int BIRSP_LINE_BITS = 15;

  // ---------------------------------------------------------------- split request and remap commit, 64 bits
  localparam int SPLIT_BITS       = 64;
  localparam int SPLIT_FRAME_LSB  = 0;
  localparam int SPLIT_WRITER_LSB = 40;
  localparam int SPLIT_TAG_LSB    = 44;

  localparam int COMMIT_BITS      = 64;
  localparam int COMMIT_FRAME_LSB = 0;
  localparam int COMMIT_TAG_LSB   = 40;
  localparam int COMMIT_SLICE_LSB = 60;
  localparam int COMMIT_UNCORR    = 63;

  // ---------------------------------------------------------------- lookup result, 48 bits
  localparam int RESULT_BITS      = 48;
  localparam int RES_OP_LSB       = 0;
  localparam int RES_HOST_LSB     = 4;
  localparam int RES_TAG_LSB      = 8;
  localparam int RES_META_LSB     = 24;
  localparam int RES_SNOOPED      = 26;
  localparam int RES_UNCORR       = 27;
  localparam int RES_SET_LSB      = 28;
  localparam int RES_WAY_LSB      = 36;
  localparam int RES_COUNT_LSB    = 40;
  localparam int RES_PARKED       = 45;
  localparam int RES_HIT          = 46;
  localparam int RES_EVICTED      = 47;

  localparam logic [1:0] META_I = 2'd0;
  localparam logic [1:0] META_S = 2'd1;
  localparam logic [1:0] META_A = 2'd2;
  localparam logic [1:0] META_HELD = 2'd3;

  // ---------------------------------------------------------------- directory entry, 57 data bits
  localparam int ENT_TAG_LSB     = 0;
  localparam int ENT_STATE_LSB   = 38;
  localparam int ENT_SHARERS_LSB = 41;

  localparam int ST_VALID     = 0;
  localparam int ST_EXCLUSIVE = 1;
  localparam int ST_POISONED  = 2;

  // ---------------------------------------------------------------- slice request, 70 bits
  // the top adds the host number to the used 66 bits of the host request
  localparam int SREQ_BITS     = 70;
  localparam int SREQ_HOST_LSB = 66;

  // ---------------------------------------------------------------- slice BISnp, 77 bits
  // opcode, line, BI tag without the slice index, addressed hosts
  localparam int SBISNP_BITS      = 77;
  localparam int SBISNP_OP        = 0;
  localparam int SBISNP_LINE_LSB  = 1;
  localparam int SBISNP_BITAG_LSB = 47;
  localparam int SBISNP_HOSTS_LSB = 61;

  // ---------------------------------------------------------------- slice BIRsp, 33 bits
  // BI tag without the slice index, line address bits, responding host
  localparam int SBIRSP_BITS      = 33;
  localparam int SBIRSP_BITAG_LSB = 0;
  localparam int SBIRSP_LINE_LSB  = 14;
  localparam int SBIRSP_HOST_LSB  = 29;

  // ---------------------------------------------------------------- slice commit, 61 bits
  localparam int SCOMMIT_BITS = 61;

  // ---------------------------------------------------------------- address map
  function automatic logic [SET_BITS-1:0] set_of(input logic [LINE_BITS-1:0] line);
    set_of = {line[8:7], line[5:0]};
  endfunction

  function automatic logic [DIR_TAG_BITS-1:0] dir_tag_of(input logic [LINE_BITS-1:0] line);
    dir_tag_of = {line[45:9], line[6]};
  endfunction

  function automatic logic [LINE_BITS-1:0] line_of(input logic [DIR_TAG_BITS-1:0] tag,
                                                   input logic [SET_BITS-1:0] set);
    line_of = {tag[37:1], set[7:6], tag[0], set[5:0]};
  endfunction

endpackage
