// ============================================================================
// cfw_reg_reset_tb.sv : register port outputs during register reset
// ============================================================================

// The precision is 100 fs, so that half of a 0.833 ns core period is exact
`timescale 1ns/100fs

module cfw_reg_reset_tb;

  localparam int SCAN_CHAINS = 16;

  localparam bit [3:0] OP_RESERVED = 4'hD;

  localparam bit [15:0] REG_ID         = 16'h000;
  localparam bit [15:0] REG_LINK       = 16'h008;
  localparam bit [15:0] REG_STATUS     = 16'h00C;
  localparam bit [15:0] REG_IRQ_STATUS = 16'h010;
  localparam bit [15:0] REG_IRQ_ENABLE = 16'h014;

  localparam int        MALFORMED = 8;
  localparam bit [31:0] IRQ_ALL   = 32'h0000_0FFE;
  localparam bit [23:0] ID_PREFIX = 24'h434657;

  // Assertion points after a rising clk_reg edge, in picoseconds at a
  // 1.000 ns core period, scaled with the period
  localparam int PHASES      = 6;
  localparam int PHASE_PS[6] = '{87, 1000, 2500, 3100, 4359, 4900};

  // Outputs are read this long after the assertion
  localparam real SETTLE_NS = 0.002;

  // Bounds in clk_reg cycles
  localparam int ACK_LIMIT  = 16;
  localparam int IRQ_LIMIT  = 8;
  localparam int RESET_HOLD = 3;

  typedef logic [511:0] beat_t;
  typedef logic [127:0] hdr_t;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                   clk_core;
  logic                   rst_core_n;
  logic                   clk_reg;
  logic                   rst_reg_n;
  logic                   fdi_rx_valid;
  logic [511:0]           fdi_rx_data;
  logic                   fdi_rx_ready;
  logic                   fdi_tx_valid;
  logic [511:0]           fdi_tx_data;
  logic                   fab_tx_valid;
  logic [511:0]           fab_tx_data;
  logic                   fab_rx_valid;
  logic [511:0]           fab_rx_data;
  logic                   fab_rx_credit;
  logic                   reg_req;
  logic                   reg_write;
  logic [15:0]            reg_addr;
  logic [31:0]            reg_wdata;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic                   reg_irq;
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  cfw dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .fdi_rx_valid  (fdi_rx_valid),
    .fdi_rx_data   (fdi_rx_data),
    .fdi_rx_ready  (fdi_rx_ready),
    .fdi_tx_valid  (fdi_tx_valid),
    .fdi_tx_data   (fdi_tx_data),
    .fab_tx_valid  (fab_tx_valid),
    .fab_tx_data   (fab_tx_data),
    .fab_rx_valid  (fab_rx_valid),
    .fab_rx_data   (fab_rx_data),
    .fab_rx_credit (fab_rx_credit),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_irq       (reg_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks and errors
  // ==========================================================================

  real period_ns = 1.0;
  int  errors    = 0;
  int  cases     = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    $timeformat(-9, 3, " ns", 0);
    clk_core = 0;
    clk_reg  = 0;
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(period_ns * 0.3);
        forever #(period_ns * 2.5) clk_reg = ~clk_reg;
      end
    join_none
  end

  function automatic void fail(string msg);
    errors++;
    $display("ERROR at %0t: %s", $realtime, msg);
  endfunction

  function automatic void pass(string msg);
    cases++;
    $display("CASE %s", msg);
  endfunction

  task automatic finish_bench();
    $display("BENCH %0d cases, %0d errors", cases, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%0d checks failed", errors);
    end
    $finish;
  endtask

  task automatic cycles(int n);
    repeat (n)
      @(negedge clk_core);
  endtask

  // ==========================================================================
  // Port outputs held at 0
  // ==========================================================================

  // While quiet is set every change of the three outputs is checked, so a
  // value that leaves 0 between two clock edges is seen too
  bit    quiet      = 0;
  bit    quiet_bad  = 0;
  string quiet_what = "";

  always @(quiet or reg_ack or reg_rdata or reg_irq) begin
    if (quiet && !quiet_bad && (reg_ack !== 1'b0 || reg_rdata !== 32'h0 || reg_irq !== 1'b0)) begin
      quiet_bad = 1;
      fail($sformatf("%s: reg_ack %b, reg_rdata %h, reg_irq %b in register reset, expected 0",
                     quiet_what, reg_ack, reg_rdata, reg_irq));
    end
  end

  task automatic hold_quiet(string what);
    quiet_what = what;
    quiet_bad  = 0;
    quiet      = 1;
  endtask

  // ==========================================================================
  // Adapter (west)
  // ==========================================================================

  beat_t fdi_queue[$];

  always @(negedge clk_core) begin
    fdi_rx_valid = 0;
    if (fdi_queue.size() > 0 && fdi_rx_ready === 1'b1) begin
      fdi_rx_valid = 1;
      fdi_rx_data  = fdi_queue.pop_front();
    end
  end

  function automatic hdr_t malformed(int tag);
    hdr_t h;
    h         = '0;
    h[3:0]    = OP_RESERVED;
    h[15:8]   = 8'h41;
    h[33:24]  = 10'(tag);
    h[127:64] = 64'h0000_0000_0123_4540;
    return h;
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================

  // Rising clk_reg edges from R, the edge that first samples reg_req, to the
  // one after which reg_ack reads high
  int ack_edges;

  task automatic raise_request(bit write, bit [15:0] addr, bit [31:0] wdata);
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = write ? wdata : 32'h0;
    reg_req   = 1;
  endtask

  // Called with reg_req just raised at a falling clk_reg edge
  task automatic wait_ack(output bit acked);
    ack_edges = -1;
    do begin
      @(posedge clk_reg);
      @(negedge clk_reg);
      ack_edges++;
    end while (reg_ack !== 1'b1 && ack_edges < ACK_LIMIT);
    acked = reg_ack === 1'b1;
  endtask

  task automatic drop_request(bit [15:0] addr);
    int waited;
    reg_req = 0;
    waited  = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stayed high after the access to %h", addr));
    else if (reg_rdata !== 32'h0)
      fail($sformatf("reg_rdata %h with reg_ack low after the access to %h", reg_rdata, addr));
  endtask

  task automatic reg_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata);
    bit acked;
    @(negedge clk_reg);
    raise_request(write, addr, wdata);
    wait_ack(acked);
    if (!acked)
      fail($sformatf("no reg_ack for %s of %h", write ? "a write" : "a read", addr));
    rdata = reg_rdata;
    drop_request(addr);
  endtask

  task automatic reg_wr(input bit [15:0] addr, input bit [31:0] value);
    bit [31:0] unused;
    reg_access(1, addr, value, unused);
  endtask

  task automatic reg_rd(input bit [15:0] addr, output bit [31:0] value);
    reg_access(0, addr, 32'h0, value);
  endtask

  task automatic wait_irq(bit want, int limit, output bit seen);
    int waited;
    waited = 0;
    while (reg_irq !== want && waited < limit) begin
      @(negedge clk_reg);
      waited++;
    end
    seen = reg_irq === want;
  endtask

  // ==========================================================================
  // Register reset with reg_ack and reg_irq high
  // ==========================================================================

  bit [31:0] id_value;

  // A read of ID is acknowledged and held; rst_reg_n then asserts at the
  // phase after a rising clk_reg edge. After release the first access is
  // raised in the first clk_reg cycle, a read of ID or a write of LINK.
  task automatic reset_case(int phase, bit write_after);
    bit        acked, seen;
    bit [31:0] value, want;
    real       delay;
    string     what;

    delay = PHASE_PS[phase] * period_ns / 1000.0;
    what  = $sformatf("register reset %0.3f ns after a rising clk_reg edge", delay);

    wait_irq(1, IRQ_LIMIT, seen);
    if (!seen)
      fail($sformatf("%s: reg_irq low before the case", what));

    @(negedge clk_reg);
    raise_request(0, REG_ID, 0);
    wait_ack(acked);
    if (!acked) begin
      fail($sformatf("%s: no reg_ack for the read of ID", what));
      return;
    end
    if (reg_rdata !== id_value)
      fail($sformatf("%s: ID reads %h, %h before", what, reg_rdata, id_value));

    // Assertion
    @(posedge clk_reg);
    #(delay);
    if (reg_ack !== 1'b1 || reg_irq !== 1'b1 || reg_rdata !== id_value)
      fail($sformatf("%s: reg_ack %b, reg_irq %b, reg_rdata %h just before the assertion",
                     what, reg_ack, reg_irq, reg_rdata));
    rst_reg_n = 0;
    #(SETTLE_NS);
    if (reg_ack === 1'b0 && reg_rdata === 32'h0 && reg_irq === 1'b0)
      pass($sformatf("%s: reg_ack, reg_rdata and reg_irq 0 after %0.3f ns (read of ID %0d clk_reg edges after R)",
                     what, SETTLE_NS, ack_edges));
    hold_quiet(what);

    // The requester leaves its request in reset
    @(negedge clk_reg);
    reg_req = 0;
    repeat (RESET_HOLD)
      @(negedge clk_reg);
    @(posedge clk_reg);
    #(period_ns * 0.5);
    quiet     = 0;
    rst_reg_n = 1;
    if (!quiet_bad)
      pass($sformatf("%s: the three outputs stayed 0 until release", what));

    // First access after release
    @(negedge clk_reg);
    if (write_after) begin
      want = {8'hC0 + 8'(phase), 4'h0, 2'd2, 2'd1, 8'h5F, 8'h40 + 8'(phase)};
      raise_request(1, REG_LINK, want);
    end else begin
      want = id_value;
      raise_request(0, REG_ID, 0);
    end
    wait_ack(acked);
    if (!acked) begin
      fail($sformatf("%s: no reg_ack for the first access after release", what));
      return;
    end
    value = reg_rdata;
    drop_request(write_after ? REG_LINK : REG_ID);
    if (write_after) begin
      reg_rd(REG_LINK, value);
      if (value !== want)
        fail($sformatf("%s: LINK reads %h after the first write after release, %h written", what, value, want));
      else
        pass($sformatf("%s: first access after release, a write of LINK, acknowledged after %0d clk_reg edges and read back",
                       what, ack_edges));
    end else if (value !== want)
      fail($sformatf("%s: the first read of ID after release returned %h, expected %h", what, value, want));
    else
      pass($sformatf("%s: first access after release, a read of ID, acknowledged after %0d clk_reg edges",
                     what, ack_edges));

    // The core kept IRQ_STATUS, so reg_irq returns
    wait_irq(1, IRQ_LIMIT, seen);
    if (!seen)
      fail($sformatf("%s: reg_irq did not return within %0d clk_reg cycles of release", what, IRQ_LIMIT));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    bit [31:0] value;
    bit        seen;
    int        waited;

    rst_core_n   = 1;
    rst_reg_n    = 1;
    fdi_rx_valid = 0;
    fdi_rx_data  = '0;
    fab_rx_valid = 0;
    fab_rx_data  = '0;
    reg_req      = 0;
    reg_write    = 0;
    reg_addr     = '0;
    reg_wdata    = '0;
    scan_en      = 0;
    test_mode    = 0;
    scan_in      = '0;

    fork
      begin
        #(period_ns * 100000.0);
        fail("watchdog: the run did not finish");
        finish_bench();
      end
    join_none

    // Power-up: both resets assert before the first clk_reg edge
    #(period_ns * 0.1);
    rst_core_n = 0;
    rst_reg_n  = 0;
    #(SETTLE_NS);
    if (reg_ack === 1'b0 && reg_rdata === 32'h0 && reg_irq === 1'b0)
      pass($sformatf("power-up: reg_ack, reg_rdata and reg_irq 0 %0.3f ns after rst_reg_n asserted", SETTLE_NS));
    hold_quiet("power-up");
    cycles(12);
    #(period_ns * 0.3);
    quiet     = 0;
    rst_reg_n = 1;
    if (!quiet_bad)
      pass("power-up: the three outputs stayed 0 until release");
    cycles(4);
    #(period_ns * 0.3);
    rst_core_n = 1;

    // INIT_DONE and fdi_rx_ready
    waited = 0;
    while (fdi_rx_ready !== 1'b1 && waited < 600) begin
      @(negedge clk_core);
      waited++;
    end
    if (fdi_rx_ready !== 1'b1)
      fail("fdi_rx_ready did not rise within 600 cycles of core reset");
    reg_rd(REG_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS reads %h with fdi_rx_ready high, INIT_DONE clear", value));

    reg_rd(REG_ID, id_value);
    if (id_value[31:8] !== ID_PREFIX)
      fail($sformatf("ID reads %h, bits 31:8 expected %h", id_value, ID_PREFIX));
    else
      pass($sformatf("ID reads %h", id_value));

    // An enabled event: a malformed header
    reg_wr(REG_IRQ_ENABLE, IRQ_ALL);
    fdi_queue.push_back({384'h0, malformed(5)});
    wait_irq(1, 2 * IRQ_LIMIT, seen);
    if (!seen) begin
      fail("reg_irq did not rise for the malformed header");
      finish_bench();
    end
    reg_rd(REG_IRQ_STATUS, value);
    if (!value[MALFORMED])
      fail($sformatf("IRQ_STATUS reads %h, bit %0d clear", value, MALFORMED));
    else
      pass($sformatf("reg_irq high, IRQ_STATUS reads %h", value));

    // Register reset alone, swept over the clk_reg period
    for (int phase = 0; phase < PHASES; phase++)
      reset_case(phase, phase % 2);
    for (int phase = 0; phase < PHASES; phase++)
      reset_case(phase, 1 - phase % 2);

    finish_bench();
  end

endmodule
