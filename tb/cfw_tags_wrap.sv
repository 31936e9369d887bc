// ============================================================================
// cfw_tags_wrap.sv : firewall at another tracker size, for bench-tags
// ============================================================================

module cfw_tags_wrap (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         fdi_rx_valid,
  input  logic [511:0] fdi_rx_data,
  output logic         fdi_rx_ready,
  output logic         fdi_tx_valid,
  output logic [511:0] fdi_tx_data,
  output logic         fab_tx_valid,
  output logic [511:0] fab_tx_data,
  input  logic         fab_rx_valid,
  input  logic [511:0] fab_rx_data,
  output logic         fab_rx_credit,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  cfw #(
    .TRACKER_TAGS (`CFW_TB_TAGS)
  ) u_cfw (
    .*
  );

endmodule
