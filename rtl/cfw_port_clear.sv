// ============================================================================
// cfw_port_clear.sv : holds port outputs low while their reset is asserted
// ============================================================================

module cfw_port_clear #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] d,
  input  logic             rst_n,
  output logic [WIDTH-1:0] q
);

  // rst_n is a reset synchroniser's port output, which asserts as soon as
  // its reset port does, releases two clock edges after it, and in test mode
  // follows the port, so that the tester controls it. The flops that drive d
  // have a synchronous clear and stay scan flops. Kit cells, so that
  // synthesis keeps one gate after each flop.
  for (genvar index = 0; index < WIDTH; index++) begin : g_bit

    AND2x2_ASAP7_75t_R u_and (
      .A (d[index]),
      .B (rst_n),
      .Y (q[index])
    );

  end

endmodule
