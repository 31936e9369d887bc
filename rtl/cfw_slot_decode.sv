// ============================================================================
// cfw_slot_decode.sv : inbound header decode and table addresses
// ============================================================================

module cfw_slot_decode
  import cfw_pkg::*;
(
  input  logic                 clk,
  input  logic                 test_enable,
  input  logic                 i1_valid,
  input  logic                 i1_header,
  input  logic [SLOT_BITS-1:0] i1_slot,
  input  logic [7:0]           src_lo,
  input  logic [7:0]           src_hi,
  input  logic [1:0]           local_die,
  input  logic [1:0]           peer_die,
  output logic                 table_read,
  output logic [7:0]           home_row,
  output logic [7:0]           perm_row,
  output logic                 lookup_valid,
  output logic [TAG_BITS-1:0]  lookup_tag,
  output logic [SLOT_BITS-1:0] i2_slot,
  output slot_decode_t         i2_decode
);

  logic [3:0]   opcode;
  logic         dp;
  logic [7:0]   src;
  logic         known;
  logic         dp_free;
  logic         dp_expected;
  logic         well_formed;
  slot_decode_t decode;
  logic         i2_clk;

  assign opcode = i1_slot[OPCODE_LSB +: 4];
  assign dp     = i1_slot[DP_BIT];
  assign src    = i1_slot[SRC_LSB +: 8];

  // ==========================================================================
  // Opcode class
  // ==========================================================================

  always_comb begin
    decode      = '0;
    known       = 1'b1;
    dp_free     = 1'b0;
    dp_expected = 1'b0;

    case (opcode)
      OP_NULL: begin
        decode.null_slot = 1'b1;
        dp_free          = 1'b1;
      end
      OP_RD_SHARED: begin
        decode.table_check            = 1'b1;
        decode.perm_select[PERM_READ] = 1'b1;
      end
      OP_RD_UNIQUE: begin
        decode.table_check             = 1'b1;
        decode.perm_select[PERM_WRITE] = 1'b1;
      end
      OP_WR_LINE: begin
        decode.table_check             = 1'b1;
        decode.perm_select[PERM_WRITE] = 1'b1;
        dp_expected                    = 1'b1;
      end
      OP_WB_DIRTY: begin
        decode.table_check                 = 1'b1;
        decode.perm_select[PERM_WRITEBACK] = 1'b1;
        dp_expected                        = 1'b1;
      end
      OP_EVICT_CLEAN: begin
        decode.table_check                 = 1'b1;
        decode.perm_select[PERM_WRITEBACK] = 1'b1;
      end
      OP_SNP_SHARED,
      OP_SNP_INV: begin
        decode.table_check             = 1'b1;
        decode.snoop                   = 1'b1;
        decode.perm_select[PERM_SNOOP] = 1'b1;
      end
      OP_SNP_RESP: begin
        decode.response = 1'b1;
        dp_free         = 1'b1;
      end
      OP_COMP,
      OP_COMP_ERR,
      OP_CREDIT: begin
        decode.completion = 1'b1;
      end
      OP_COMP_DATA: begin
        decode.completion = 1'b1;
        dp_expected       = 1'b1;
      end
      default: begin
        known = 1'b0;
      end
    endcase

    well_formed = known && (dp_free || dp == dp_expected);

    // Malformed headers take no other class
    if (!well_formed) begin
      decode.table_check = 1'b0;
      decode.snoop       = 1'b0;
      decode.completion  = 1'b0;
      decode.malformed   = 1'b1;
    end

    decode.src_ok        = src >= src_lo && src <= src_hi;
    decode.addr_ok       = i1_slot[SLOT_BITS-1:HIGH_LSB] == '0;
    decode.required_home = decode.snoop ? peer_die : local_die;
    decode.entry_select  = i1_slot[REGION_LSB +: 2];
  end

  // ==========================================================================
  // Lookups
  // ==========================================================================

  assign table_read   = i1_header && decode.table_check;
  assign home_row     = i1_slot[REGION_LSB + 2 +: 8];
  assign perm_row     = src;
  assign lookup_valid = i1_header && opcode == OP_SNP_RESP;
  assign lookup_tag   = i1_slot[TAG_LSB +: TAG_BITS];

  // ==========================================================================
  // I2 rank
  // ==========================================================================

  cfw_clock_gate u_i2_gate (
    .clk         (clk),
    .enable      (i1_valid),
    .test_enable (test_enable),
    .gated_clk   (i2_clk)
  );

  always_ff @(posedge i2_clk) begin
    i2_slot   <= i1_slot;
    i2_decode <= decode;
  end

endmodule
