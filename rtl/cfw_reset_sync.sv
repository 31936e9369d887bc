// ============================================================================
// cfw_reset_sync.sv : reset synchroniser, asynchronous assert
// ============================================================================

module cfw_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic rst_port_n
);

  logic stage;
  logic release_n;
  logic functional;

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

  // Test-mode bypass in kit cells kept through synthesis. A mux left to
  // synthesis was merged with the flops' clear into one gate that still read
  // the raw reset with test_mode low, a path that no constant removes.
  INVx1_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_async_n),
    .B1 (functional),
    .B2 (release_n),
    .Y  (rst_sync_n)
  );

  // The same reset for the gates that hold the port outputs low, on a net of
  // its own, so that their paths to the ports do not run through the buffer
  // tree of the synchronous resets.
  AO22x1_ASAP7_75t_R u_port_bypass (
    .A1 (test_mode),
    .A2 (rst_async_n),
    .B1 (functional),
    .B2 (release_n),
    .Y  (rst_port_n)
  );

endmodule
