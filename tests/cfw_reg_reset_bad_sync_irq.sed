# cfw_reg_bridge.sv: the reg_irq synchroniser clears at the next clk_reg edge
# in register reset, not as it asserts
s/^    \.ASYNC_CLEAR (1'b1)$/    .ASYNC_CLEAR (1'b0)/
