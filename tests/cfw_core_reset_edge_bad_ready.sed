# cfw.sv: fdi_rx_ready clears at the first clk_core edge that samples the
# synchronised core reset, not as it asserts
0,/^  always_ff @(posedge clk_core or negedge rst_n) begin$/s//  always_ff @(posedge clk_core) begin/
