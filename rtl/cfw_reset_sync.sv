// ============================================================================
// cfw_reset_sync.sv : reset synchroniser, asynchronous assert
// ============================================================================

module cfw_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage;
  logic release_n;

  // The two flops keep an asynchronous clear and stay off the scan chains.
  // In test mode the port drives the reset directly.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage     <= 1'b0;
      release_n <= 1'b0;
    end else begin
      stage     <= 1'b1;
      release_n <= stage;
    end
  end

  assign rst_sync_n = test_mode ? rst_async_n : release_n;

endmodule
