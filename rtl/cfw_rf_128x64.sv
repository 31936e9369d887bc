// ============================================================================
// cfw_rf_128x64.sv : wrapper of the 128x64 two-port register file
// ============================================================================

module cfw_rf_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data
);

  // Both ports run on the core clock. Whole rows are written, so the bit
  // mask is held at all ones.
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data)
  );

endmodule
