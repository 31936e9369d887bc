# cfw_reg_bridge.sv: reg_irq is taken straight from its synchroniser, so it
# clears at the next clk_reg edge in register reset, not as the reset asserts
s/^  assign start  = /  logic irq_gated;\n  assign reg_irq = irq_q;\n&/
s/^    \.q     ({reg_irq, reg_rdata, reg_ack})$/    .q     ({irq_gated, reg_rdata, reg_ack})/
