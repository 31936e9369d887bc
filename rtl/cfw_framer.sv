// ============================================================================
// cfw_framer.sv : inbound framing and data beat verdicts
// ============================================================================

module cfw_framer
  import cfw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  i1_valid,
  input  logic [SLOTS-1:0][3:0] i1_opcode,
  input  logic [SLOTS-1:0]      i1_dp,
  output logic                  i1_header,
  output logic                  i2_valid,
  output logic                  i3_valid,
  output logic                  i3_header,
  output logic                  i4_valid,
  input  logic [SLOTS-1:0]      zero_data,
  output logic                  data_zero
);

  logic [2:0]       owed;
  logic [SLOTS-1:0] i1_data_mask;
  logic [2:0]       i1_data_count;
  logic             i2_header;
  logic [SLOTS-1:0] i2_data_mask;
  logic [SLOTS-1:0] i3_data_mask;
  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] pending_zero;

  // ==========================================================================
  // Header or data beat
  // ==========================================================================

  assign i1_header = i1_valid && owed == 3'd0;

  always_comb begin
    i1_data_count = 3'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      i1_data_mask[slot] = i1_opcode[slot] != OP_NULL && i1_dp[slot];
      i1_data_count = i1_data_count + 3'(i1_data_mask[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      owed <= 3'd0;
    else if (i1_header)
      owed <= i1_data_count;
    else if (i1_valid)
      owed <= owed - 3'd1;
  end

  // ==========================================================================
  // Beat ranks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i2_valid  <= 1'b0;
      i2_header <= 1'b0;
      i3_valid  <= 1'b0;
      i3_header <= 1'b0;
      i4_valid  <= 1'b0;
    end else begin
      i2_valid  <= i1_valid;
      i2_header <= i1_header;
      i3_valid  <= i2_valid;
      i3_header <= i2_header;
      i4_valid  <= i3_valid;
    end
  end

  always_ff @(posedge clk) begin
    i2_data_mask <= i1_data_mask;
    i3_data_mask <= i2_data_mask;
  end

  // ==========================================================================
  // Data beat verdict queue
  // ==========================================================================

  // A header beat in I3 loads the verdicts of its data-carrying slots. Each
  // data beat after it takes the lowest slot still pending.
  always_comb begin
    data_zero = 1'b0;
    for (int slot = SLOTS - 1; slot >= 0; slot--)
      if (pending[slot])
        data_zero = pending_zero[slot];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= '0;
    else if (i3_header)
      pending <= i3_data_mask;
    else if (i3_valid)
      pending <= pending & (pending - 1'b1);
  end

  always_ff @(posedge clk) begin
    if (i3_header)
      pending_zero <= zero_data;
  end

endmodule
