// ============================================================================
// cfw_rewrite.sv : inbound beat rewrite
// ============================================================================

module cfw_rewrite
  import cfw_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     test_enable,
  input  logic                                     i4_valid,
  input  logic [BEAT_BITS-1:0]                     i4_data,
  input  rewrite_t [SLOTS-1:0][REWRITE_COPIES-1:0] rewrite_code,
  input  logic [SLOTS-1:0][LINE_BITS-1:0]          entry_line,
  output logic                                     i5_valid,
  output logic [BEAT_BITS-1:0]                     i5_data
);

  localparam int GROUP_BITS = SLOT_BITS / REWRITE_COPIES;

  localparam logic [SLOT_BITS-1:0] DISCARD_MASK = SLOT_BITS'(1) << DISCARD_BIT;
  localparam logic [SLOT_BITS-1:0] CLEAN_MASK   = DISCARD_MASK | (SLOT_BITS'(4'hF) << STATE_LSB);

  logic [SLOTS-1:0][SLOT_BITS-1:0]                      slots;
  logic [SLOTS-1:0][SLOT_BITS-1:0]                      clean;
  logic [SLOTS-1:0][REWRITE_COPIES-1:0][GROUP_BITS-1:0] groups;
  logic [SLOTS-1:0][REWRITE_COPIES-1:0][GROUP_BITS-1:0] clean_groups;
  logic [SLOTS-1:0][REWRITE_COPIES-1:0][GROUP_BITS-1:0] rewritten;
  logic                                                 i5_clk;

  // ==========================================================================
  // Rewrite muxes
  // ==========================================================================

  assign slots  = i4_data;
  assign groups = i4_data;

  // A clean invalid response names the line of the tracked snoop in place
  // of the address that the remote sent.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      clean[slot]                       = slots[slot] & ~CLEAN_MASK;
      clean[slot][SLOT_BITS-1:ADDR_LSB] = {entry_line[slot], (LINE_LSB - ADDR_LSB)'(0)};
    end
  end

  assign clean_groups = clean;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int copy = 0; copy < REWRITE_COPIES; copy++) begin
        case (rewrite_code[slot][copy])
          REWRITE_PASS:      rewritten[slot][copy] = groups[slot][copy];
          REWRITE_DISCARD:   rewritten[slot][copy] = groups[slot][copy] | DISCARD_MASK[copy*GROUP_BITS +: GROUP_BITS];
          REWRITE_CLEAN_INV: rewritten[slot][copy] = clean_groups[slot][copy];
          default:           rewritten[slot][copy] = '0;
        endcase
      end
    end
  end

  // ==========================================================================
  // I5 rank
  // ==========================================================================

  cfw_clock_gate u_i5_gate (
    .clk         (clk),
    .enable      (i4_valid),
    .test_enable (test_enable),
    .gated_clk   (i5_clk)
  );

  always_ff @(posedge i5_clk) begin
    i5_data <= rewritten;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      i5_valid <= 1'b0;
    else
      i5_valid <= i4_valid;
  end

endmodule
