// ============================================================================
// cfw_regs.sv : core register file, table commits and table clearing
// ============================================================================

module cfw_regs
  import cfw_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    access_valid,
  input  logic                    access_write,
  input  logic [15:0]             access_addr,
  input  logic [31:0]             access_wdata,
  output logic [31:0]             access_rdata,
  output logic                    access_done,
  output link_cfg_t               link,
  output logic                    home_commit_valid,
  output logic                    home_commit_load,
  output logic [7:0]              home_commit_row,
  output logic [63:0]             home_commit_data,
  input  logic [SLOTS-1:0]        home_copy_pending,
  output logic                    perm_commit_valid,
  output logic                    perm_commit_load,
  output logic [7:0]              perm_commit_row,
  output logic [127:0]            perm_commit_data,
  input  logic [SLOTS-1:0]        perm_copy_pending,
  output logic                    init_active,
  output logic [7:0]              init_row,
  output logic                    init_done,
  output logic                    log_read,
  output logic [7:0]              log_index,
  input  logic [63:0]             log_data,
  input  logic                    log_data_valid,
  input  logic [7:0]              log_write_ptr,
  input  logic                    log_wrapped,
  input  logic [CAUSES-1:0][31:0] count,
  output logic [CAUSES-1:0]       count_clear,
  input  logic [CAUSES-1:0][15:0] drop,
  output logic [CAUSES-1:0]       drop_clear,
  input  logic [CAUSES-1:0]       cause_event,
  output logic                    irq
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_LINK        = 16'h0008;
  localparam logic [15:0] ADDR_STATUS      = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_STATUS  = 16'h0010;
  localparam logic [15:0] ADDR_IRQ_ENABLE  = 16'h0014;
  localparam logic [15:0] ADDR_TABLE_DATA  = 16'h0020;
  localparam logic [15:0] ADDR_TABLE_CMD   = 16'h0030;
  localparam logic [15:0] ADDR_LOG_STATUS  = 16'h0040;
  localparam logic [15:0] ADDR_LOG_INDEX   = 16'h0044;
  localparam logic [15:0] ADDR_LOG_DATA_LO = 16'h0048;
  localparam logic [15:0] ADDR_LOG_DATA_HI = 16'h004C;
  localparam logic [15:0] ADDR_COUNT       = 16'h0080;
  localparam logic [15:0] ADDR_LOG_DROP    = 16'h00C0;

  localparam logic [31:0] ID_VALUE         = 32'h4346_5701;

  localparam int          TABLE_WORDS      = 4;
  localparam int          STATUS_REFUSED   = 3;
  localparam int          CMD_TABLE_BIT    = 8;

  logic [13:0]                   word;
  logic                          write_strobe;
  logic [31:0]                   read_value;

  logic [TABLE_WORDS-1:0][31:0]  table_data;
  logic [CAUSES-1:1]             irq_status;
  logic [CAUSES-1:1]             irq_enable;
  logic [CAUSES-1:1]             irq_clear;
  logic                          cmd_refused;
  logic                          log_wait;

  logic                          cmd_write;
  logic                          cmd_perm;
  logic                          home_accept;
  logic                          perm_accept;
  logic                          home_clear_seen;
  logic                          perm_clear_seen;
  logic                          home_release;
  logic                          perm_release;

  // ==========================================================================
  // Decode
  // ==========================================================================

  assign word         = access_addr[15:2];
  assign write_strobe = access_valid && access_write;
  assign cmd_write    = write_strobe && word == ADDR_TABLE_CMD[15:2];
  assign cmd_perm     = access_wdata[CMD_TABLE_BIT];
  assign home_accept  = cmd_write && init_done && !cmd_perm && !home_commit_valid;
  assign perm_accept  = cmd_write && init_done && cmd_perm && !perm_commit_valid;

  always_comb begin
    irq_clear = '0;
    if (write_strobe && word == ADDR_IRQ_STATUS[15:2])
      irq_clear = access_wdata[CAUSES-1:1];
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    read_value = 32'd0;
    case (word)
      ADDR_ID[15:2]:
        read_value = ID_VALUE;
      ADDR_LINK[15:2]:
        read_value = {link.cpl_src, 4'd0, link.peer_die, link.local_die, link.src_hi, link.src_lo};
      ADDR_STATUS[15:2]:
        read_value = {28'd0, cmd_refused, perm_commit_valid, home_commit_valid, init_done};
      ADDR_IRQ_STATUS[15:2]:
        read_value = 32'({irq_status, 1'b0});
      ADDR_IRQ_ENABLE[15:2]:
        read_value = 32'({irq_enable, 1'b0});
      ADDR_LOG_STATUS[15:2]:
        read_value = {23'd0, log_wrapped, log_write_ptr};
      ADDR_LOG_INDEX[15:2]:
        read_value = {24'd0, log_index};
      ADDR_LOG_DATA_LO[15:2]:
        read_value = log_data[31:0];
      ADDR_LOG_DATA_HI[15:2]:
        read_value = log_data[63:32];
      default:
        read_value = 32'd0;
    endcase
    for (int index = 0; index < TABLE_WORDS; index++) begin
      if (word == ADDR_TABLE_DATA[15:2] + 14'(index))
        read_value = table_data[index];
    end
    for (int cause = 1; cause < CAUSES; cause++) begin
      if (word == ADDR_COUNT[15:2] + 14'(cause))
        read_value = count[cause];
      if (word == ADDR_LOG_DROP[15:2] + 14'(cause))
        read_value = {16'd0, drop[cause]};
    end
  end

  // ==========================================================================
  // Access completion
  // ==========================================================================

  // A LOG_INDEX write completes only when the log row has been read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      log_wait    <= 1'b0;
      log_read    <= 1'b0;
    end else begin
      access_done <= (access_valid && !(access_write && word == ADDR_LOG_INDEX[15:2])) ||
                     (log_wait && log_data_valid);
      if (write_strobe && word == ADDR_LOG_INDEX[15:2])
        log_wait <= 1'b1;
      else if (log_data_valid)
        log_wait <= 1'b0;
      log_read <= write_strobe && word == ADDR_LOG_INDEX[15:2];
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid)
      access_rdata <= access_write ? 32'd0 : read_value;
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link       <= '0;
      irq_enable <= '0;
      table_data <= '0;
      log_index  <= 8'd0;
    end else if (write_strobe) begin
      if (word == ADDR_LINK[15:2]) begin
        link.src_lo    <= access_wdata[7:0];
        link.src_hi    <= access_wdata[15:8];
        link.local_die <= access_wdata[17:16];
        link.peer_die  <= access_wdata[19:18];
        link.cpl_src   <= access_wdata[31:24];
      end
      if (word == ADDR_IRQ_ENABLE[15:2])
        irq_enable <= access_wdata[CAUSES-1:1];
      for (int index = 0; index < TABLE_WORDS; index++) begin
        if (word == ADDR_TABLE_DATA[15:2] + 14'(index))
          table_data[index] <= access_wdata;
      end
      if (word == ADDR_LOG_INDEX[15:2])
        log_index <= access_wdata[7:0];
    end
  end

  // Counter clears, none for cause 0 and no drop clear for CPL_LOST
  assign count_clear[0]             = 1'b0;
  assign drop_clear[0]              = 1'b0;
  assign drop_clear[CAUSE_CPL_LOST] = 1'b0;

  for (genvar cause = 1; cause < CAUSES; cause++) begin : g_clear

    always_ff @(posedge clk) begin
      if (!rst_n)
        count_clear[cause] <= 1'b0;
      else
        count_clear[cause] <= write_strobe && word == ADDR_COUNT[15:2] + 14'(cause);
    end

    if (cause != CAUSE_CPL_LOST) begin : g_drop

      always_ff @(posedge clk) begin
        if (!rst_n)
          drop_clear[cause] <= 1'b0;
        else
          drop_clear[cause] <= write_strobe && word == ADDR_LOG_DROP[15:2] + 14'(cause);
      end

    end

  end

  // ==========================================================================
  // Interrupts
  // ==========================================================================

  // Cause 0 has no bit. An event in the cycle of a clearing write keeps its
  // bit set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | cause_event[CAUSES-1:1];
      irq        <= |(irq_status & irq_enable);
    end
  end

  // ==========================================================================
  // Table commits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      cmd_refused <= 1'b0;
    else if (cmd_write && !home_accept && !perm_accept)
      cmd_refused <= 1'b1;
    else if (write_strobe && word == ADDR_STATUS[15:2] && access_wdata[STATUS_REFUSED])
      cmd_refused <= 1'b0;
  end

  // Copy-pending bits rise one cycle after the load pulse, so they are read
  // only from the cycle after it. The commit register is then kept for two
  // more cycles once every bit is clear.
  assign home_release = home_clear_seen && home_copy_pending == '0;
  assign perm_release = perm_clear_seen && perm_copy_pending == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      home_commit_valid <= 1'b0;
      home_commit_load  <= 1'b0;
      home_clear_seen   <= 1'b0;
      perm_commit_valid <= 1'b0;
      perm_commit_load  <= 1'b0;
      perm_clear_seen   <= 1'b0;
    end else begin
      home_commit_load <= home_accept;
      perm_commit_load <= perm_accept;
      home_clear_seen  <= home_commit_valid && !home_commit_load && !home_release &&
                          home_copy_pending == '0;
      perm_clear_seen  <= perm_commit_valid && !perm_commit_load && !perm_release &&
                          perm_copy_pending == '0;

      if (home_accept)
        home_commit_valid <= 1'b1;
      else if (home_release)
        home_commit_valid <= 1'b0;

      if (perm_accept)
        perm_commit_valid <= 1'b1;
      else if (perm_release)
        perm_commit_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (home_accept) begin
      home_commit_row  <= access_wdata[7:0];
      home_commit_data <= {table_data[1], table_data[0]};
    end
    if (perm_accept) begin
      perm_commit_row  <= access_wdata[7:0];
      perm_commit_data <= table_data;
    end
  end

  // ==========================================================================
  // Table clearing
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_row    <= 8'd0;
      init_done   <= 1'b0;
    end else if (init_active) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'hFF) begin
        init_active <= 1'b0;
        init_done   <= 1'b1;
      end
    end
  end

endmodule
