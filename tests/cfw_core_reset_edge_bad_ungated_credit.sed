# cfw.sv: fab_rx_credit is taken straight from its flop, so it clears at the
# first clk_core edge that samples the synchronised core reset
s/^  assign fdi_tx_data = o4_data;$/&\n  logic credit_gated;\n  assign fab_rx_credit = rx_credit;/
s/^    \.q     ({fab_rx_credit, fdi_tx_valid, fab_tx_valid, fdi_rx_ready})$/    .q     ({credit_gated, fdi_tx_valid, fab_tx_valid, fdi_rx_ready})/
