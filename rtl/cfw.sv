// ============================================================================
// cfw.sv : coherent-link firewall top
// ============================================================================

module cfw #(
  parameter int TRACKER_TAGS = 384,
  parameter int SCAN_CHAINS  = 16
) (
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   clk_reg,
  input  logic                   rst_reg_n,
  input  logic                   fdi_rx_valid,
  input  logic [511:0]           fdi_rx_data,
  output logic                   fdi_rx_ready,
  output logic                   fdi_tx_valid,
  output logic [511:0]           fdi_tx_data,
  output logic                   fab_tx_valid,
  output logic [511:0]           fab_tx_data,
  input  logic                   fab_rx_valid,
  input  logic [511:0]           fab_rx_data,
  output logic                   fab_rx_credit,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  output logic                   reg_irq,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  import cfw_pkg::*;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Resets
  logic                                     rst_n;
  logic                                     reg_rst_n;
  logic                                     port_rst_n;
  logic                                     reg_port_rst_n;

  // Inbound ranks
  logic                                     rx_ready;
  logic                                     rx_credit;
  logic                                     i1_valid;
  logic [BEAT_BITS-1:0]                     i1_data;
  logic [SLOTS-1:0][SLOT_BITS-1:0]          i1_slots;
  logic [SLOTS-1:0][3:0]                    i1_opcode;
  logic [SLOTS-1:0]                         i1_dp;
  logic                                     i1_header;
  logic                                     i2_valid;
  logic                                     i3_valid;
  logic                                     i3_header;
  logic                                     i4_valid;
  logic [SLOTS-1:0][SLOT_BITS-1:0]          i4_slots;
  logic [SLOTS-1:0][LINE_BITS-1:0]          i4_entry_line;
  logic                                     i5_valid;
  logic [BEAT_BITS-1:0]                     i5_data;
  logic                                     i6_valid;
  logic [BEAT_BITS-1:0]                     i6_data;
  logic                                     i6_clk;
  logic                                     i7_valid;
  logic [BEAT_BITS-1:0]                     i7_data;
  logic                                     i7_clk;

  // Slot pipeline
  logic [SLOTS-1:0]                         table_read;
  logic [SLOTS-1:0][7:0]                    home_row;
  logic [SLOTS-1:0][7:0]                    perm_row;
  logic [SLOTS-1:0][SLOT_BITS-1:0]          i2_slots;
  slot_decode_t [SLOTS-1:0]                 i2_decode;
  logic [SLOTS-1:0][63:0]                   home_data;
  logic [SLOTS-1:0][127:0]                  perm_data;
  logic [SLOTS-1:0]                         home_copy_pending;
  logic [SLOTS-1:0]                         perm_copy_pending;
  logic [SLOTS-1:0]                         zero_data;
  logic                                     data_zero;
  rewrite_t [SLOTS-1:0][REWRITE_COPIES-1:0] rewrite_code;
  logic [SLOTS-1:0]                         inbound_log_valid;
  log_row_t [SLOTS-1:0]                     inbound_log_row;
  logic [SLOTS-1:0]                         cpl_valid;
  cpl_entry_t [SLOTS-1:0]                   cpl_entry;

  // Snoop tracker
  logic [SLOTS-1:0]                         lookup_valid;
  logic [SLOTS-1:0][TAG_BITS-1:0]           lookup_tag;
  logic [SLOTS-1:0][LINE_BITS-1:0]          entry_line;
  logic [SLOTS-1:0][3:0]                    entry_allowed;
  logic [SLOTS-1:0]                         outstanding;
  logic [SLOTS-1:0]                         snoop_valid;
  logic [SLOTS-1:0][TAG_BITS-1:0]           snoop_tag;
  logic [SLOTS-1:0][LINE_BITS-1:0]          snoop_line;
  logic [SLOTS-1:0][3:0]                    snoop_allowed;
  logic [SLOTS-1:0]                         snoop_refused;

  // Outbound ranks
  logic                                     o1_valid;
  logic [BEAT_BITS-1:0]                     o1_data;
  logic                                     o3_valid;
  logic [BEAT_BITS-1:0]                     o3_data;
  logic                                     o4_valid;
  logic [BEAT_BITS-1:0]                     o4_data;
  logic                                     o4_clk;
  logic [SLOTS-1:0]                         outbound_log_valid;
  log_row_t [SLOTS-1:0]                     outbound_log_row;

  // Completion queue
  logic                                     queue_not_empty;
  cpl_entry_t [SLOTS-1:0]                   queue_head;
  logic [2:0]                               queue_count;
  logic [2:0]                               queue_pop;
  logic [2:0]                               cpl_lost_count;

  // Registers and log
  link_cfg_t                                link;
  logic                                     access_valid;
  logic                                     access_write;
  logic [15:0]                              access_addr;
  logic [31:0]                              access_wdata;
  logic [31:0]                              access_rdata;
  logic                                     access_done;
  logic                                     home_commit_valid;
  logic                                     home_commit_load;
  logic [7:0]                               home_commit_row;
  logic [63:0]                              home_commit_data;
  logic                                     perm_commit_valid;
  logic                                     perm_commit_load;
  logic [7:0]                               perm_commit_row;
  logic [127:0]                             perm_commit_data;
  logic                                     init_active;
  logic [7:0]                               init_row;
  logic                                     init_done;
  logic                                     log_read;
  logic [7:0]                               log_index;
  logic [63:0]                              log_data;
  logic                                     log_data_valid;
  logic [7:0]                               log_write_ptr;
  logic                                     log_wrapped;
  logic [CAUSES-1:0][31:0]                  count;
  logic [CAUSES-1:0]                        count_clear;
  logic [CAUSES-1:0][15:0]                  drop;
  logic [CAUSES-1:0]                        drop_clear;
  logic [CAUSES-1:0]                        cause_event;
  logic                                     irq_core;

  // ==========================================================================
  // Resets
  // ==========================================================================

  cfw_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_n),
    .rst_port_n  (port_rst_n)
  );

  cfw_reset_sync u_reg_reset_sync (
    .clk         (clk_reg),
    .rst_async_n (rst_reg_n),
    .test_mode   (test_mode),
    .rst_sync_n  (reg_rst_n),
    .rst_port_n  (reg_port_rst_n)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // West port flops (I1)
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rx_ready <= 1'b0;
      i1_valid <= 1'b0;
    end else begin
      rx_ready <= init_done;
      i1_valid <= fdi_rx_valid && rx_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    i1_data <= fdi_rx_data;
  end

  assign i1_slots = i1_data;

  // ==========================================================================
  // Inbound framing
  // ==========================================================================

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      i1_opcode[slot] = i1_slots[slot][OPCODE_LSB +: 4];
      i1_dp[slot]     = i1_slots[slot][DP_BIT];
    end
  end

  cfw_framer u_framer (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .i1_valid  (i1_valid),
    .i1_opcode (i1_opcode),
    .i1_dp     (i1_dp),
    .i1_header (i1_header),
    .i2_valid  (i2_valid),
    .i3_valid  (i3_valid),
    .i3_header (i3_header),
    .i4_valid  (i4_valid),
    .zero_data (zero_data),
    .data_zero (data_zero)
  );

  // ==========================================================================
  // Slot pipelines (I1 to I4)
  // ==========================================================================

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot

    cfw_slot_decode u_decode (
      .clk          (clk_core),
      .test_enable  (scan_en),
      .i1_valid     (i1_valid),
      .i1_header    (i1_header),
      .i1_slot      (i1_slots[slot]),
      .src_lo       (link.src_lo),
      .src_hi       (link.src_hi),
      .local_die    (link.local_die),
      .peer_die     (link.peer_die),
      .table_read   (table_read[slot]),
      .home_row     (home_row[slot]),
      .perm_row     (perm_row[slot]),
      .lookup_valid (lookup_valid[slot]),
      .lookup_tag   (lookup_tag[slot]),
      .i2_slot      (i2_slots[slot]),
      .i2_decode    (i2_decode[slot])
    );

    cfw_home_table u_home (
      .clk          (clk_core),
      .rst_n        (rst_n),
      .test_enable  (scan_en),
      .read_enable  (table_read[slot]),
      .read_row     (home_row[slot]),
      .read_data    (home_data[slot]),
      .commit_valid (home_commit_valid),
      .commit_load  (home_commit_load),
      .commit_row   (home_commit_row),
      .commit_data  (home_commit_data),
      .copy_pending (home_copy_pending[slot]),
      .init_active  (init_active),
      .init_row     (init_row)
    );

    cfw_perm_table u_perm (
      .clk          (clk_core),
      .rst_n        (rst_n),
      .test_enable  (scan_en),
      .read_enable  (table_read[slot]),
      .read_row     (perm_row[slot]),
      .read_data    (perm_data[slot]),
      .commit_valid (perm_commit_valid),
      .commit_load  (perm_commit_load),
      .commit_row   (perm_commit_row),
      .commit_data  (perm_commit_data),
      .copy_pending (perm_copy_pending[slot]),
      .init_active  (init_active),
      .init_row     (init_row)
    );

    cfw_verdict #(
      .SLOT (slot)
    ) u_verdict (
      .clk           (clk_core),
      .rst_n         (rst_n),
      .test_enable   (scan_en),
      .i2_valid      (i2_valid),
      .i2_slot       (i2_slots[slot]),
      .i2_decode     (i2_decode[slot]),
      .i3_valid      (i3_valid),
      .i3_header     (i3_header),
      .data_zero     (data_zero),
      .home_data     (home_data[slot]),
      .perm_data     (perm_data[slot]),
      .entry_line    (entry_line[slot]),
      .entry_allowed (entry_allowed[slot]),
      .outstanding   (outstanding[slot]),
      .cpl_src       (link.cpl_src),
      .zero_data     (zero_data[slot]),
      .i4_slot       (i4_slots[slot]),
      .i4_entry_line (i4_entry_line[slot]),
      .rewrite_code  (rewrite_code[slot]),
      .log_valid     (inbound_log_valid[slot]),
      .log_row       (inbound_log_row[slot]),
      .cpl_valid     (cpl_valid[slot]),
      .cpl_entry     (cpl_entry[slot])
    );

  end

  // ==========================================================================
  // Snoop tracker
  // ==========================================================================

  cfw_snoop_tracker #(
    .TRACKER_TAGS (TRACKER_TAGS)
  ) u_tracker (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .lookup_valid  (lookup_valid),
    .lookup_tag    (lookup_tag),
    .entry_line    (entry_line),
    .entry_allowed (entry_allowed),
    .outstanding   (outstanding),
    .snoop_valid   (snoop_valid),
    .snoop_tag     (snoop_tag),
    .snoop_line    (snoop_line),
    .snoop_allowed (snoop_allowed),
    .snoop_refused (snoop_refused)
  );

  // ==========================================================================
  // Rewrite (I5), macro field crossing (I6), east port flops (I7)
  // ==========================================================================

  cfw_rewrite u_rewrite (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .i4_valid     (i4_valid),
    .i4_data      (i4_slots),
    .rewrite_code (rewrite_code),
    .entry_line   (i4_entry_line),
    .i5_valid     (i5_valid),
    .i5_data      (i5_data)
  );

  cfw_clock_gate u_i6_gate (
    .clk         (clk_core),
    .enable      (i5_valid),
    .test_enable (scan_en),
    .gated_clk   (i6_clk)
  );

  cfw_clock_gate u_i7_gate (
    .clk         (clk_core),
    .enable      (i6_valid),
    .test_enable (scan_en),
    .gated_clk   (i7_clk)
  );

  always_ff @(posedge i6_clk) begin
    i6_data <= i5_data;
  end

  always_ff @(posedge i7_clk) begin
    i7_data <= i6_data;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      i6_valid <= 1'b0;
      i7_valid <= 1'b0;
    end else begin
      i6_valid <= i5_valid;
      i7_valid <= i6_valid;
    end
  end

  assign fab_tx_data = i7_data;

  // ==========================================================================
  // East port flops (O1)
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      o1_valid <= 1'b0;
    else
      o1_valid <= fab_rx_valid;
  end

  always_ff @(posedge clk_core) begin
    o1_data <= fab_rx_data;
  end

  // ==========================================================================
  // Outbound pipeline (O2, O3)
  // ==========================================================================

  cfw_outbound u_outbound (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .port_valid      (fab_rx_valid),
    .o1_valid        (o1_valid),
    .o1_data         (o1_data),
    .credit          (rx_credit),
    .o3_valid        (o3_valid),
    .o3_data         (o3_data),
    .snoop_valid     (snoop_valid),
    .snoop_tag       (snoop_tag),
    .snoop_line      (snoop_line),
    .snoop_allowed   (snoop_allowed),
    .snoop_refused   (snoop_refused),
    .log_valid       (outbound_log_valid),
    .log_row         (outbound_log_row),
    .queue_not_empty (queue_not_empty),
    .queue_head      (queue_head),
    .queue_count     (queue_count),
    .queue_pop       (queue_pop)
  );

  // ==========================================================================
  // West port flops (O4)
  // ==========================================================================

  cfw_clock_gate u_o4_gate (
    .clk         (clk_core),
    .enable      (o3_valid),
    .test_enable (scan_en),
    .gated_clk   (o4_clk)
  );

  always_ff @(posedge o4_clk) begin
    o4_data <= o3_data;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      o4_valid <= 1'b0;
    else
      o4_valid <= o3_valid;
  end

  assign fdi_tx_data = o4_data;

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  // The four control outputs are low from the instant the core reset asserts,
  // whatever their flops hold. The flops clear at the clk_core edges of the
  // reset and stay on the scan chains.
  cfw_port_clear #(
    .WIDTH (4)
  ) u_core_port_clear (
    .d     ({rx_credit, o4_valid, i7_valid, rx_ready}),
    .rst_n (port_rst_n),
    .q     ({fab_rx_credit, fdi_tx_valid, fab_tx_valid, fdi_rx_ready})
  );

  // ==========================================================================
  // Completion queue
  // ==========================================================================

  cfw_error_queue u_error_queue (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .push_valid  (cpl_valid),
    .push_entry  (cpl_entry),
    .not_empty   (queue_not_empty),
    .head        (queue_head),
    .count       (queue_count),
    .pop         (queue_pop),
    .lost_count  (cpl_lost_count)
  );

  // ==========================================================================
  // Violation log
  // ==========================================================================

  cfw_violation_log u_violation_log (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .event_valid    ({outbound_log_valid, inbound_log_valid}),
    .event_row      ({outbound_log_row, inbound_log_row}),
    .cpl_lost_count (cpl_lost_count),
    .log_read       (log_read),
    .log_index      (log_index),
    .log_data       (log_data),
    .log_data_valid (log_data_valid),
    .write_ptr      (log_write_ptr),
    .wrapped        (log_wrapped),
    .count          (count),
    .count_clear    (count_clear),
    .drop           (drop),
    .drop_clear     (drop_clear),
    .cause_event    (cause_event)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  cfw_reg_bridge u_reg_bridge (
    .clk_reg      (clk_reg),
    .rst_reg_n    (reg_rst_n),
    .clk_core     (clk_core),
    .rst_core_n   (rst_n),
    .rst_port_n   (reg_port_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_irq      (reg_irq),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .access_done  (access_done),
    .irq_core     (irq_core)
  );

  cfw_regs u_regs (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata),
    .access_done       (access_done),
    .link              (link),
    .home_commit_valid (home_commit_valid),
    .home_commit_load  (home_commit_load),
    .home_commit_row   (home_commit_row),
    .home_commit_data  (home_commit_data),
    .home_copy_pending (home_copy_pending),
    .perm_commit_valid (perm_commit_valid),
    .perm_commit_load  (perm_commit_load),
    .perm_commit_row   (perm_commit_row),
    .perm_commit_data  (perm_commit_data),
    .perm_copy_pending (perm_copy_pending),
    .init_active       (init_active),
    .init_row          (init_row),
    .init_done         (init_done),
    .log_read          (log_read),
    .log_index         (log_index),
    .log_data          (log_data),
    .log_data_valid    (log_data_valid),
    .log_write_ptr     (log_write_ptr),
    .log_wrapped       (log_wrapped),
    .count             (count),
    .count_clear       (count_clear),
    .drop              (drop),
    .drop_clear        (drop_clear),
    .cause_event       (cause_event),
    .irq               (irq_core)
  );

endmodule
