# cfw_reg_bridge.sv: reg_ack is taken straight from its flop, so it clears at
# the next clk_reg edge in register reset, not as the reset asserts
s/^  assign start  = /  logic ack_gated;\n  assign reg_ack = ack_q;\n&/
s/^    \.q     ({reg_irq, reg_rdata, reg_ack})$/    .q     ({reg_irq, reg_rdata, ack_gated})/
