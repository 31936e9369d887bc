// ============================================================================
// cfw_pkg.sv : shared constants and types of the firewall
// ============================================================================

package cfw_pkg;

  // ==========================================================================
  // Beat and header layout
  // ==========================================================================

  localparam int SLOTS     = 4;
  localparam int BEAT_BITS = 512;
  localparam int SLOT_BITS = 128;

  localparam int OPCODE_LSB  = 0;
  localparam int DP_BIT      = 4;
  localparam int DISCARD_BIT = 5;
  localparam int SRC_LSB     = 8;
  localparam int DST_LSB     = 16;
  localparam int TAG_LSB     = 24;
  localparam int STATE_LSB   = 34;
  localparam int ADDR_LSB    = 64;
  localparam int LINE_LSB    = 70;
  localparam int REGION_LSB  = 92;
  localparam int HIGH_LSB    = 102;

  localparam int TAG_BITS  = 10;
  localparam int LINE_BITS = 58;

  // ==========================================================================
  // Opcodes
  // ==========================================================================

  localparam logic [3:0] OP_NULL        = 4'h0;
  localparam logic [3:0] OP_RD_SHARED   = 4'h1;
  localparam logic [3:0] OP_RD_UNIQUE   = 4'h2;
  localparam logic [3:0] OP_WR_LINE     = 4'h3;
  localparam logic [3:0] OP_WB_DIRTY    = 4'h4;
  localparam logic [3:0] OP_EVICT_CLEAN = 4'h5;
  localparam logic [3:0] OP_SNP_SHARED  = 4'h6;
  localparam logic [3:0] OP_SNP_INV     = 4'h7;
  localparam logic [3:0] OP_SNP_RESP    = 4'h8;
  localparam logic [3:0] OP_COMP        = 4'h9;
  localparam logic [3:0] OP_COMP_DATA   = 4'hA;
  localparam logic [3:0] OP_COMP_ERR    = 4'hB;
  localparam logic [3:0] OP_CREDIT      = 4'hC;

  // ==========================================================================
  // Violation causes
  // ==========================================================================

  localparam int CAUSES = 11;

  localparam logic [3:0] CAUSE_NONE            = 4'd0;
  localparam logic [3:0] CAUSE_SRC_RANGE       = 4'd1;
  localparam logic [3:0] CAUSE_ADDR_RANGE      = 4'd2;
  localparam logic [3:0] CAUSE_REGION_INVALID  = 4'd3;
  localparam logic [3:0] CAUSE_HOME_MISMATCH   = 4'd4;
  localparam logic [3:0] CAUSE_PERM_DENIED     = 4'd5;
  localparam logic [3:0] CAUSE_RESP_UNEXPECTED = 4'd6;
  localparam logic [3:0] CAUSE_RESP_ILLEGAL    = 4'd7;
  localparam logic [3:0] CAUSE_MALFORMED       = 4'd8;
  localparam logic [3:0] CAUSE_FABRIC_SNOOP    = 4'd9;
  localparam logic [3:0] CAUSE_CPL_LOST        = 4'd10;

  // ==========================================================================
  // Rewrite codes, one per slot
  // ==========================================================================

  typedef enum logic [1:0] {
    REWRITE_PASS      = 2'd0,
    REWRITE_DISCARD   = 2'd1,
    REWRITE_CLEAN_INV = 2'd2,
    REWRITE_ZERO      = 2'd3
  } rewrite_t;

  // ==========================================================================
  // Link configuration
  // ==========================================================================

  typedef struct packed {
    logic [7:0] cpl_src;
    logic [1:0] peer_die;
    logic [1:0] local_die;
    logic [7:0] src_hi;
    logic [7:0] src_lo;
  } link_cfg_t;

  // ==========================================================================
  // Completion queue entry
  // ==========================================================================

  typedef struct packed {
    logic                 snoop_resp;
    logic [7:0]           src;
    logic [7:0]           dst;
    logic [TAG_BITS-1:0]  tag;
    logic [LINE_BITS-1:0] line;
  } cpl_entry_t;

  // ==========================================================================
  // Violation log row
  // ==========================================================================

  typedef struct packed {
    logic [33:0]         line;
    logic [TAG_BITS-1:0] tag;
    logic [7:0]          src;
    logic [3:0]          opcode;
    logic                reserved;
    logic                outbound;
    logic [1:0]          slot;
    logic [3:0]          cause;
  } log_row_t;

  // ==========================================================================
  // Tracker sizing
  // ==========================================================================

  function automatic int tracker_banks(int tags);
    int banks;
    banks = (tags + 127) / 128;
    if (banks < 2)
      banks = 2;
    return banks;
  endfunction

  // ==========================================================================
  // Tracker bank row
  // ==========================================================================

  typedef struct packed {
    logic [1:0]           reserved;
    logic [3:0]           allowed;
    logic [LINE_BITS-1:0] line;
  } tracker_entry_t;

  // ==========================================================================
  // Table entry fields
  // ==========================================================================

  localparam int HOME_VALID_BIT = 0;
  localparam int HOME_DIE_LSB   = 1;
  localparam int HOME_CLASS_LSB = 3;

  localparam int PERM_READ      = 0;
  localparam int PERM_WRITE     = 1;
  localparam int PERM_WRITEBACK = 2;
  localparam int PERM_SNOOP     = 3;

  // ==========================================================================
  // Inbound slot decode, carried from I2 to I3
  // ==========================================================================

  typedef struct packed {
    logic       null_slot;
    logic       table_check;
    logic       snoop;
    logic       response;
    logic       completion;
    logic       malformed;
    logic [3:0] perm_select;
    logic       src_ok;
    logic       addr_ok;
    logic [1:0] required_home;
    logic [1:0] entry_select;
  } slot_decode_t;

  // Rewrite code copies per slot, each steering 16 bits
  localparam int REWRITE_COPIES = 8;

endpackage
