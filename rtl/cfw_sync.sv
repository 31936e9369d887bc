// ============================================================================
// cfw_sync.sv : two-flop synchroniser
// ============================================================================

module cfw_sync #(
  parameter int WIDTH       = 1,
  parameter bit ASYNC_CLEAR = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage;

  // A synchroniser that drives a port clears as soon as its reset asserts
  if (ASYNC_CLEAR) begin : g_async_clear
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage <= '0;
        q     <= '0;
      end else begin
        stage <= d;
        q     <= stage;
      end
    end
  end else begin : g_sync_clear
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage <= '0;
        q     <= '0;
      end else begin
        stage <= d;
        q     <= stage;
      end
    end
  end

endmodule
