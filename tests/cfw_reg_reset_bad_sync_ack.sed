# cfw_reg_bridge.sv: reg_ack and reg_rdata clear at the next clk_reg edge in
# register reset, not as it asserts
s/^  always_ff @(posedge clk_reg or negedge rst_reg_n) begin$/  always_ff @(posedge clk_reg) begin/
