// ============================================================================
// cfw_home_table.sv : one slot copy of the home-range table
// ============================================================================

module cfw_home_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [7:0]  read_row,
  output logic [63:0] read_data,
  input  logic        commit_valid,
  input  logic        commit_load,
  input  logic [7:0]  commit_row,
  input  logic [63:0] commit_data,
  output logic        copy_pending,
  input  logic        init_active,
  input  logic [7:0]  init_row
);

  logic        copy_write;
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_row;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;
  logic        i2_read;
  logic [7:0]  i2_row;
  logic        i3_clk;

  // ==========================================================================
  // Commit copy
  // ==========================================================================

  // The copy takes the port only when the slot leaves it free or asks for
  // the committed row itself, whose read the commit register then answers.
  assign copy_write = copy_pending && !init_active && (!read_enable || read_row == commit_row);

  always_ff @(posedge clk) begin
    if (!rst_n)
      copy_pending <= 1'b0;
    else if (commit_load)
      copy_pending <= 1'b1;
    else if (copy_write)
      copy_pending <= 1'b0;
  end

  // ==========================================================================
  // Macro port
  // ==========================================================================

  assign macro_enable     = read_enable || copy_write || init_active;
  assign macro_write      = copy_write || init_active;
  assign macro_row        = init_active ? init_row : copy_write ? commit_row : read_row;
  assign macro_write_data = init_active ? '0 : commit_data;

  cfw_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .row        (macro_row),
    .write_data (macro_write_data),
    .read_data  (macro_read_data)
  );

  // ==========================================================================
  // Read ranks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      i2_read <= 1'b0;
    else
      i2_read <= read_enable;
  end

  always_ff @(posedge clk) begin
    i2_row <= read_row;
  end

  cfw_clock_gate u_i3_gate (
    .clk         (clk),
    .enable      (i2_read),
    .test_enable (test_enable),
    .gated_clk   (i3_clk)
  );

  // Commit override
  always_ff @(posedge i3_clk) begin
    if (commit_valid && i2_row == commit_row)
      read_data <= commit_data;
    else
      read_data <= macro_read_data;
  end

endmodule
