// ============================================================================
// fakeram_256x64.v : behavioural model of the 256x64 SRAM macro
// ============================================================================

module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];
  integer    row;

  // A read returns the row as it was before the edge, also when the same
  // edge writes it. An edge without an enable leaves the output unknown.
  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && $isunknown({we_in, addr_in}))) begin
      rd_out <= {64{1'bx}};
      if (we_in !== 1'b0)
        for (row = 0; row < 256; row = row + 1)
          mem[row] <= {64{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
