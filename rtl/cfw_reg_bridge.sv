// ============================================================================
// cfw_reg_bridge.sv : register port handshake across to the core clock
// ============================================================================

module cfw_reg_bridge (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_port_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_done,
  input  logic        irq_core
);

  // Core side state, Gray coded so that the register side never sees a
  // state that the core did not pass through. The synchroniser resets to
  // RELEASE, so after a register reset the next request waits for IDLE.
  localparam logic [1:0] CORE_IDLE    = 2'b01;
  localparam logic [1:0] CORE_BUSY    = 2'b11;
  localparam logic [1:0] CORE_DONE    = 2'b10;
  localparam logic [1:0] CORE_RELEASE = 2'b00;

  // Register side
  logic        req_in;
  logic        write_in;
  logic [15:0] addr_in;
  logic [31:0] wdata_in;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        request;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        irq_q;
  logic [1:0]  core_state_seen;
  logic        start;
  logic        finish;

  // Core side
  logic        request_seen;
  logic        take;
  logic [1:0]  core_state;

  // ==========================================================================
  // Register side
  // ==========================================================================

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n)
      req_in <= 1'b0;
    else
      req_in <= reg_req;
  end

  always_ff @(posedge clk_reg) begin
    write_in <= reg_write;
    addr_in  <= reg_addr;
    wdata_in <= reg_wdata;
  end

  // The core registers hold access_rdata until the next access, which cannot
  // start before this side has seen IDLE, so it is taken here directly.
  assign start  = req_in && !request && !ack_q && core_state_seen == CORE_IDLE;
  assign finish = request && core_state_seen == CORE_DONE;

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      request <= 1'b0;
      ack_q   <= 1'b0;
      rdata_q <= 32'd0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
      ack_q   <= 1'b1;
      rdata_q <= access_rdata;
    end else if (ack_q && !req_in) begin
      ack_q   <= 1'b0;
      rdata_q <= 32'd0;
    end
  end

  // Held stable from start until the core has taken them
  always_ff @(posedge clk_reg) begin
    if (start) begin
      hold_write <= write_in;
      hold_addr  <= addr_in;
      hold_wdata <= wdata_in;
    end
  end

  cfw_sync #(
    .WIDTH (2)
  ) u_core_state_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (core_state),
    .q     (core_state_seen)
  );

  cfw_sync u_irq_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (irq_core),
    .q     (irq_q)
  );

  // The port outputs are low from the instant the register reset asserts,
  // whatever their flops hold: rst_port_n is the register reset's
  // synchroniser output for the port gates. The flops clear at the clk_reg
  // edges of the reset and stay on the scan chains.
  cfw_port_clear #(
    .WIDTH (34)
  ) u_port_clear (
    .d     ({irq_q, rdata_q, ack_q}),
    .rst_n (rst_port_n),
    .q     ({reg_irq, reg_rdata, reg_ack})
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  cfw_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_seen)
  );

  assign take = core_state == CORE_IDLE && request_seen;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      access_valid <= 1'b0;
      core_state   <= CORE_IDLE;
    end else begin
      access_valid <= take;
      case (core_state)
        CORE_IDLE:
          if (request_seen)
            core_state <= CORE_BUSY;
        CORE_BUSY:
          if (access_done)
            core_state <= CORE_DONE;
        CORE_DONE:
          if (!request_seen)
            core_state <= CORE_RELEASE;
        default:
          core_state <= CORE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (take) begin
      access_write <= hold_write;
      access_addr  <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

endmodule
