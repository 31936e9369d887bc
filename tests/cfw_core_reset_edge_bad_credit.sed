# cfw_outbound.sv: fab_rx_credit clears at the first clk_core edge that
# samples the synchronised core reset, not as it asserts
s/^  always_ff @(posedge clk or negedge rst_n) begin$/  always_ff @(posedge clk) begin/
