# cfw.sv: fdi_rx_ready is taken straight from its flop, so it clears at the
# first clk_core edge that samples the synchronised core reset
s/^  assign fdi_tx_data = o4_data;$/&\n  logic ready_gated;\n  assign fdi_rx_ready = rx_ready;/
s/^    \.q     ({fab_rx_credit, fdi_tx_valid, fab_tx_valid, fdi_rx_ready})$/    .q     ({fab_rx_credit, fdi_tx_valid, fab_tx_valid, ready_gated})/
