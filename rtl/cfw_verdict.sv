// ============================================================================
// cfw_verdict.sv : inbound slot checks and rewrite code
// ============================================================================

module cfw_verdict
  import cfw_pkg::*;
#(
  parameter int SLOT = 0
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,
  input  logic                           i2_valid,
  input  logic [SLOT_BITS-1:0]           i2_slot,
  input  slot_decode_t                   i2_decode,
  input  logic                           i3_valid,
  input  logic                           i3_header,
  input  logic                           data_zero,
  input  logic [63:0]                    home_data,
  input  logic [127:0]                   perm_data,
  input  logic [LINE_BITS-1:0]           entry_line,
  input  logic [3:0]                     entry_allowed,
  input  logic                           outstanding,
  input  logic [7:0]                     cpl_src,
  output logic                           zero_data,
  output logic [SLOT_BITS-1:0]           i4_slot,
  output logic [LINE_BITS-1:0]           i4_entry_line,
  output rewrite_t [REWRITE_COPIES-1:0]  rewrite_code,
  output logic                           log_valid,
  output log_row_t                       log_row,
  output logic                           cpl_valid,
  output cpl_entry_t                     cpl_entry
);

  logic [SLOT_BITS-1:0] i3_slot;
  slot_decode_t         i3_decode;
  logic                 i3_clk;
  logic                 i4_clk;

  logic [3:0]           opcode;
  logic [7:0]           src;
  logic [7:0]           dst;
  logic [TAG_BITS-1:0]  tag;
  logic [1:0]           state_code;
  logic [LINE_BITS-1:0] line;

  logic [3:0][15:0]     home_entries;
  logic [31:0][3:0]     perm_classes;
  logic [31:0]          class_allowed;
  logic [3:0]           entry_valid;
  logic [3:0]           entry_home_ok;
  logic [3:0]           entry_perm_ok;
  logic                 region_valid;
  logic                 home_ok;
  logic                 perm_ok;
  logic                 table_ok;
  logic                 line_ok;
  logic                 state_ok;

  logic [3:0]           cause;
  logic                 violation;
  rewrite_t             code;
  log_row_t             log_entry;
  log_row_t             log_stored;
  cpl_entry_t           completion;

  // ==========================================================================
  // I3 rank
  // ==========================================================================

  cfw_clock_gate u_i3_gate (
    .clk         (clk),
    .enable      (i2_valid),
    .test_enable (test_enable),
    .gated_clk   (i3_clk)
  );

  always_ff @(posedge i3_clk) begin
    i3_slot   <= i2_slot;
    i3_decode <= i2_decode;
  end

  assign opcode     = i3_slot[OPCODE_LSB +: 4];
  assign src        = i3_slot[SRC_LSB +: 8];
  assign dst        = i3_slot[DST_LSB +: 8];
  assign tag        = i3_slot[TAG_LSB +: TAG_BITS];
  assign state_code = i3_slot[STATE_LSB +: 2];
  assign line       = i3_slot[LINE_LSB +: LINE_BITS];

  // ==========================================================================
  // Table checks
  // ==========================================================================

  // Every entry of the row is checked and the result selected afterwards, to
  // keep the region bits off the select lines of the class mux.
  assign home_entries = home_data;
  assign perm_classes = perm_data;

  always_comb begin
    for (int index = 0; index < 32; index++)
      class_allowed[index] = (perm_classes[index] & i3_decode.perm_select) != 4'd0;
    for (int entry = 0; entry < 4; entry++) begin
      entry_valid[entry]   = home_entries[entry][HOME_VALID_BIT];
      entry_home_ok[entry] = home_entries[entry][HOME_DIE_LSB +: 2] == i3_decode.required_home;
      entry_perm_ok[entry] = class_allowed[home_entries[entry][HOME_CLASS_LSB +: 5]];
    end
  end

  assign region_valid = entry_valid[i3_decode.entry_select];
  assign home_ok      = entry_home_ok[i3_decode.entry_select];
  assign perm_ok      = entry_perm_ok[i3_decode.entry_select];
  assign table_ok     = i3_decode.src_ok && i3_decode.addr_ok && region_valid && home_ok && perm_ok;

  // ==========================================================================
  // Tracker checks
  // ==========================================================================

  assign line_ok  = line == entry_line;
  assign state_ok = entry_allowed[state_code];

  // ==========================================================================
  // Cause priority
  // ==========================================================================

  always_comb begin
    cause = CAUSE_NONE;
    if (i3_decode.malformed)
      cause = CAUSE_MALFORMED;
    else if (i3_decode.table_check) begin
      if (!i3_decode.src_ok)
        cause = CAUSE_SRC_RANGE;
      else if (!i3_decode.addr_ok)
        cause = CAUSE_ADDR_RANGE;
      else if (!region_valid)
        cause = CAUSE_REGION_INVALID;
      else if (!home_ok)
        cause = CAUSE_HOME_MISMATCH;
      else if (!perm_ok)
        cause = CAUSE_PERM_DENIED;
    end else if (i3_decode.response) begin
      if (!outstanding)
        cause = CAUSE_RESP_UNEXPECTED;
      else if (!i3_decode.src_ok)
        cause = CAUSE_SRC_RANGE;
      else if (!line_ok || !state_ok)
        cause = CAUSE_RESP_ILLEGAL;
    end else if (i3_decode.completion) begin
      if (!i3_decode.src_ok)
        cause = CAUSE_SRC_RANGE;
    end
  end

  // Same condition as a non-zero cause, without the priority encoder
  always_comb begin
    violation = i3_decode.malformed;
    if (i3_decode.table_check && !table_ok)
      violation = 1'b1;
    if (i3_decode.response && !(outstanding && i3_decode.src_ok && line_ok && state_ok))
      violation = 1'b1;
    if (i3_decode.completion && !i3_decode.src_ok)
      violation = 1'b1;
  end

  assign zero_data = violation;

  // ==========================================================================
  // Rewrite code
  // ==========================================================================

  // A failed response to an outstanding tag still answers its snoop, so it
  // is sent on as a clean invalid response rather than discarded.
  always_comb begin
    if (!i3_header)
      code = data_zero ? REWRITE_ZERO : REWRITE_PASS;
    else if (i3_decode.null_slot)
      code = REWRITE_ZERO;
    else if (!violation)
      code = REWRITE_PASS;
    else if (i3_decode.response && outstanding)
      code = REWRITE_CLEAN_INV;
    else
      code = REWRITE_DISCARD;
  end

  // ==========================================================================
  // Log row and completion
  // ==========================================================================

  always_comb begin
    log_entry        = '0;
    log_entry.cause  = cause;
    log_entry.opcode = opcode;
    log_entry.src    = src;
    log_entry.tag    = tag;
    log_entry.line   = i3_slot[LINE_LSB +: 34];
  end

  always_comb begin
    completion.snoop_resp = i3_decode.snoop;
    completion.tag        = tag;
    if (i3_decode.snoop) begin
      completion.src  = dst;
      completion.dst  = src;
      completion.line = line;
    end else begin
      completion.src  = cpl_src;
      completion.dst  = src;
      completion.line = '0;
    end
  end

  // ==========================================================================
  // I4 rank
  // ==========================================================================

  cfw_clock_gate u_i4_gate (
    .clk         (clk),
    .enable      (i3_valid),
    .test_enable (test_enable),
    .gated_clk   (i4_clk)
  );

  // Each code copy steers 16 bits of the slot, so the copies must be kept
  // apart through synthesis.
  always_ff @(posedge i4_clk) begin
    i4_slot       <= i3_slot;
    i4_entry_line <= entry_line;
    log_stored    <= log_entry;
    cpl_entry     <= completion;
    for (int copy = 0; copy < REWRITE_COPIES; copy++)
      rewrite_code[copy] <= code;
  end

  // Log row with its constant fields
  always_comb begin
    log_row          = log_stored;
    log_row.slot     = 2'(SLOT);
    log_row.outbound = 1'b0;
    log_row.reserved = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
      cpl_valid <= 1'b0;
    end else begin
      log_valid <= i3_header && violation;
      cpl_valid <= i3_header && violation && i3_decode.table_check;
    end
  end

endmodule
