// ============================================================================
// cfw_core_reset_edge_tb.sv : core reset asserted on a clock edge
// ============================================================================

// The precision is 100 fs, so that half of a 0.833 ns core period is exact
`timescale 1ns/100fs

module cfw_core_reset_edge_tb;

  localparam int SCAN_CHAINS = 16;

  localparam bit [3:0] OP_RD_SHARED = 4'h1;
  localparam bit [3:0] OP_COMP      = 4'h9;

  localparam bit [15:0] REG_LINK        = 16'h008;
  localparam bit [15:0] REG_STATUS      = 16'h00C;
  localparam bit [15:0] REG_TABLE_DATA0 = 16'h020;
  localparam bit [15:0] REG_TABLE_CMD   = 16'h030;

  // Link: sources 0x40 to 0x5F, local die 1, peer die 2
  localparam bit [31:0] LINK          = {8'hC3, 4'h0, 2'd2, 2'd1, 8'h5F, 8'h40};
  localparam bit [7:0]  AGENT         = 8'h41;
  localparam bit [7:0]  AGENT_OUTSIDE = 8'h20;
  localparam bit [7:0]  HOME_NODE     = 8'h90;

  // Region 0 local, region 1 peer, both of class 3
  localparam bit [63:0]  HOME_ROW = {16'h0, 16'h0, 16'h001D, 16'h001B};
  localparam bit [127:0] PERM_ROW = '1;

  localparam int INITIAL_CREDITS = 6;
  localparam int INIT_CYCLES     = 256;

  // Cycles of traffic before each reset, each with the assertion before
  // (even cases) or after (odd cases) the clock edge in the time step
  localparam int CASES       = 16;
  localparam int OFFSETS[16] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 15, 19, 26, 33, 47};

  localparam real SETTLE_NS = 0.002;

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

  // Set at a falling edge: the clock process asserts rst_core_n in the time
  // step of the next rising edge, before it raises clk_core
  bit reset_before_edge = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    $timeformat(-9, 3, " ns", 0);
    clk_core = 0;
    clk_reg  = 0;
    fork
      forever begin
        #(period_ns / 2.0);
        if (!clk_core && reset_before_edge) begin
          rst_core_n        = 0;
          reset_before_edge = 0;
        end
        clk_core = ~clk_core;
      end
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
  // Control outputs held at 0
  // ==========================================================================

  bit    quiet      = 0;
  bit    quiet_bad  = 0;
  string quiet_what = "";

  always @(quiet or fdi_rx_ready or fdi_tx_valid or fab_tx_valid or fab_rx_credit) begin
    if (quiet && !quiet_bad &&
        (fdi_rx_ready !== 1'b0 || fdi_tx_valid !== 1'b0 || fab_tx_valid !== 1'b0 || fab_rx_credit !== 1'b0)) begin
      quiet_bad = 1;
      fail($sformatf("%s: fdi_rx_ready %b, fdi_tx_valid %b, fab_tx_valid %b, fab_rx_credit %b in core reset, expected 0",
                     quiet_what, fdi_rx_ready, fdi_tx_valid, fab_tx_valid, fab_rx_credit));
    end
  end

  // fdi_rx_ready never falls outside core reset
  always @(negedge fdi_rx_ready)
    if (rst_core_n === 1'b1)
      fail("fdi_rx_ready fell outside core reset");

  // ==========================================================================
  // Fabric (east): sends in every cycle in which it holds a credit
  // ==========================================================================

  // A credit read after edge n is counted one cycle later, so it is spent on
  // a beat sampled at edge n+2 at the earliest.
  bit    east_on     = 1;
  int    credits     = 0;
  bit    credit_seen = 0;
  int    east_serial = 0;
  beat_t fdi_tx_expect[$];

  function automatic beat_t fabric_beat(int serial);
    beat_t b;
    for (int s = 0; s < 4; s++) begin
      hdr_t h;
      h          = '0;
      h[3:0]     = OP_COMP;
      h[15:8]    = HOME_NODE;
      h[23:16]   = AGENT;
      h[33:24]   = 10'(4 * serial + s);
      h[127:64]  = {32'h00E0_57E5, 32'(serial)};
      b[128*s +: 128] = h;
    end
    return b;
  endfunction

  always @(negedge clk_core) begin
    fab_rx_valid = 0;
    if (rst_core_n !== 1'b1) begin
      credits     = 0;
      credit_seen = 0;
    end
    else begin
      if (credit_seen)
        credits++;
      credit_seen = (fab_rx_credit === 1'b1);
      if (east_on && credits > 0) begin
        fab_rx_valid = 1;
        fab_rx_data  = fabric_beat(east_serial++);
        fdi_tx_expect.push_back(fab_rx_data);
        credits--;
      end
    end
  end

  // Beats created by the block carry queued COMP_ERR headers only and are
  // skipped; every fabric beat must come out unchanged and in order
  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1 && !quiet && fdi_tx_valid === 1'b1 && fdi_tx_data[3:0] == OP_COMP) begin
      if (fdi_tx_expect.size() == 0)
        fail($sformatf("fdi_tx beat %h with no fabric beat sampled since release", fdi_tx_data[127:0]));
      else if (fdi_tx_data !== fdi_tx_expect[0]) begin
        fail($sformatf("fdi_tx slot 0 %h, expected %h", fdi_tx_data[127:0], fdi_tx_expect[0][127:0]));
        void'(fdi_tx_expect.pop_front());
      end else
        void'(fdi_tx_expect.pop_front());
    end
  end

  // ==========================================================================
  // Adapter (west): permitted and denied requests with idle cycles
  // ==========================================================================

  bit    west_on     = 0;
  int    west_cycle  = 0;
  int    west_serial = 0;
  beat_t fab_tx_expect[$];

  function automatic hdr_t read_request(bit [7:0] src, int serial, int s);
    hdr_t h;
    h          = '0;
    h[3:0]     = OP_RD_SHARED;
    h[15:8]    = src;
    h[33:24]   = 10'(4 * serial + s);
    h[127:64]  = 64'h0000_0000_0123_4540 + 64'(serial) * 64'h40;
    return h;
  endfunction

  // Two idle cycles and one beat of denials in every eleven
  always @(negedge clk_core) begin
    fdi_rx_valid = 0;
    if (west_on && fdi_rx_ready === 1'b1) begin
      int phase;
      phase = west_cycle % 11;
      west_cycle++;
      if (phase != 3 && phase != 8) begin
        bit    denied;
        beat_t sent, want;
        denied = phase == 6;
        for (int s = 0; s < 4; s++) begin
          sent[128*s +: 128] = read_request(denied ? AGENT_OUTSIDE : AGENT, west_serial, s);
          want[128*s +: 128] = sent[128*s +: 128];
          want[128*s + 5]    = denied;
        end
        west_serial++;
        fdi_rx_valid = 1;
        fdi_rx_data  = sent;
        fab_tx_expect.push_back(want);
      end
    end
  end

  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1 && !quiet && fab_tx_valid === 1'b1) begin
      if (fab_tx_expect.size() == 0)
        fail($sformatf("fab_tx beat %h with no beat sampled on fdi_rx since release", fab_tx_data[127:0]));
      else begin
        if (fab_tx_data !== fab_tx_expect[0])
          fail($sformatf("fab_tx slot 0 %h, expected %h", fab_tx_data[127:0], fab_tx_expect[0][127:0]));
        void'(fab_tx_expect.pop_front());
      end
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic reg_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata);
    int waited;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = write ? wdata : 32'h0;
    reg_req   = 1;
    waited    = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for %s of %h", write ? "a write" : "a read", addr));
    rdata   = reg_rdata;
    reg_req = 0;
    waited  = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 200);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stayed high after the access to %h", addr));
  endtask

  task automatic reg_wr(input bit [15:0] addr, input bit [31:0] value);
    bit [31:0] unused;
    reg_access(1, addr, value, unused);
  endtask

  task automatic reg_rd(input bit [15:0] addr, output bit [31:0] value);
    reg_access(0, addr, 32'h0, value);
  endtask

  task automatic wait_table_free(int table_sel);
    bit [31:0] status;
    for (int i = 0; i < 40; i++) begin
      reg_rd(REG_STATUS, status);
      if (status[0] && !status[1 + table_sel])
        return;
    end
    fail($sformatf("table %0d not free after 40 STATUS reads", table_sel));
  endtask

  task automatic commit(int table_sel, int row, bit [127:0] value);
    for (int word = 0; word < (table_sel ? 4 : 2); word++)
      reg_wr(REG_TABLE_DATA0 + 16'(4 * word), value[32*word +: 32]);
    wait_table_free(table_sel);
    reg_wr(REG_TABLE_CMD, {23'h0, 1'(table_sel), 8'(row)});
  endtask

  task automatic load_policy();
    bit [31:0] status;
    reg_wr(REG_LINK, LINK);
    commit(0, 0, {64'h0, HOME_ROW});
    commit(1, AGENT, PERM_ROW);
    wait_table_free(0);
    wait_table_free(1);
    reg_rd(REG_STATUS, status);
    if (status[3])
      fail("a table commit was refused");
  endtask

  // ==========================================================================
  // Return to service after release
  // ==========================================================================

  // Initial credits, INIT_DONE after the table clear, fdi_rx_ready, tables
  // reloaded, then traffic both ways until every beat has come out and the
  // fabric holds exactly the initial credits
  task automatic return_to_service(string what);
    int        first_credit, ready_at, run;
    bit [31:0] status;

    first_credit = -1;
    for (int c = 1; c <= 12 && first_credit < 0; c++) begin
      @(negedge clk_core);
      if (fab_rx_credit === 1'b1)
        first_credit = c;
    end
    if (first_credit < 0) begin
      fail($sformatf("%s: no beat credit within 12 cycles of release", what));
      return;
    end
    run = 1;
    while (run < INITIAL_CREDITS && fab_rx_credit === 1'b1) begin
      @(negedge clk_core);
      run++;
    end
    if (run < INITIAL_CREDITS)
      fail($sformatf("%s: fab_rx_credit high in %0d cycles from cycle %0d after release, expected at least %0d",
                     what, run, first_credit, INITIAL_CREDITS));

    ready_at = first_credit + run - 1;
    while (fdi_rx_ready !== 1'b1 && ready_at < 600) begin
      @(negedge clk_core);
      ready_at++;
    end
    if (fdi_rx_ready !== 1'b1) begin
      fail($sformatf("%s: fdi_rx_ready did not rise within 600 cycles of release", what));
      return;
    end
    if (ready_at < INIT_CYCLES)
      fail($sformatf("%s: fdi_rx_ready rose %0d cycles after release, before the %0d-cycle table clear",
                     what, ready_at, INIT_CYCLES));
    reg_rd(REG_STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("%s: STATUS reads %h with fdi_rx_ready high, INIT_DONE clear", what, status));

    load_policy();
    west_on = 1;
    cycles(60);
    west_on = 0;
    east_on = 0;
    cycles(60);
    if (fab_tx_expect.size() != 0 || fdi_tx_expect.size() != 0)
      fail($sformatf("%s: %0d inbound and %0d outbound beats missing after the traffic",
                     what, fab_tx_expect.size(), fdi_tx_expect.size()));
    else if (credits != INITIAL_CREDITS)
      fail($sformatf("%s: the fabric holds %0d credits after the traffic, expected %0d",
                     what, credits, INITIAL_CREDITS));
    else
      pass($sformatf("%s: first credit %0d cycles after release, fdi_rx_ready after %0d, INIT_DONE, traffic both ways, %0d credits back",
                     what, first_credit, ready_at, credits));
    east_on = 1;
  endtask

  // ==========================================================================
  // Reset on a rising clk_core edge
  // ==========================================================================

  // Outputs just before each reset edge, for the coverage check at the end
  int high_before[4];

  task automatic edge_case(int index);
    bit       early;
    bit [3:0] last;
    string    what, order;

    early = index % 2 == 0;
    order = early ? "before" : "after";
    what  = $sformatf("core reset %0d cycles into traffic, asserted %s the clk_core edge in its time step",
                      OFFSETS[index], order);

    west_on = 1;
    cycles(OFFSETS[index]);

    // Assertion on the next rising edge
    last = {fdi_rx_ready === 1'b1, fdi_tx_valid === 1'b1, fab_tx_valid === 1'b1, fab_rx_credit === 1'b1};
    for (int i = 0; i < 4; i++)
      high_before[i] += last[i];
    if (early) begin
      reset_before_edge = 1;
      @(posedge clk_core);
    end else begin
      @(posedge clk_core);
      rst_core_n = 0;
    end
    west_on = 0;
    #(SETTLE_NS);
    if (fdi_rx_ready === 1'b0 && fdi_tx_valid === 1'b0 && fab_tx_valid === 1'b0 && fab_rx_credit === 1'b0)
      pass($sformatf("%s: the four outputs 0 after the edge (before it fdi_rx_ready %b, fdi_tx_valid %b, fab_tx_valid %b, fab_rx_credit %b)",
                     what, last[3], last[2], last[1], last[0]));
    quiet_what = what;
    quiet_bad  = 0;
    quiet      = 1;

    fab_tx_expect.delete();
    fdi_tx_expect.delete();
    west_cycle = 0;
    cycles(4 + index % 5);
    #(period_ns * 0.3);
    quiet      = 0;
    rst_core_n = 1;
    if (!quiet_bad)
      pass($sformatf("%s: the four outputs stayed 0 until release", what));
    return_to_service(what);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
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

    // Both resets
    #(period_ns * 0.1);
    rst_core_n = 0;
    rst_reg_n  = 0;
    cycles(12);
    #(period_ns * 0.3);
    rst_reg_n = 1;
    cycles(4);
    #(period_ns * 0.3);
    rst_core_n = 1;
    return_to_service("power-up");

    for (int index = 0; index < CASES; index++)
      edge_case(index);

    // Every output high before some reset edge, so that each was tested
    begin
      string names[4] = '{"fab_rx_credit", "fab_tx_valid", "fdi_tx_valid", "fdi_rx_ready"};
      for (int i = 0; i < 4; i++)
        if (high_before[i] == 0)
          fail($sformatf("%s was low before every reset edge, so its clear was not tested", names[i]));
        else
          pass($sformatf("%s high before %0d of %0d reset edges", names[i], high_before[i], CASES));
    end

    finish_bench();
  end

endmodule
