// ============================================================================
// fakeregfile_128x64.v : behavioural model of the 128x64 register file
// ============================================================================

module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:127];
  integer    row;

  // Write port
  always @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (row = 0; row < 128; row = row + 1)
        mem[row] <= {64{1'bx}};
    end else if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // Read port, which returns the old row when both ports meet on one edge
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in))
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

endmodule
