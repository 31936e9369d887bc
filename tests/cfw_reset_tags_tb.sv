// ============================================================================
// cfw_reset_tags_tb.sv : core reset clears outstanding snoop tags
// ============================================================================

`timescale 1ns/1ps

module cfw_reset_tags_tb;

  localparam int SCAN_CHAINS = 16;

  localparam bit [3:0] OP_RD_SHARED  = 4'h1;
  localparam bit [3:0] OP_SNP_SHARED = 4'h6;
  localparam bit [3:0] OP_SNP_INV    = 4'h7;
  localparam bit [3:0] OP_SNP_RESP   = 4'h8;

  localparam int RESP_UNEXPECTED = 6;
  localparam int RESP_ILLEGAL    = 7;
  localparam int FABRIC_SNOOP    = 9;

  localparam bit [15:0] REG_LINK        = 16'h008;
  localparam bit [15:0] REG_STATUS      = 16'h00C;
  localparam bit [15:0] REG_IRQ_STATUS  = 16'h010;
  localparam bit [15:0] REG_IRQ_ENABLE  = 16'h014;
  localparam bit [15:0] REG_TABLE_DATA0 = 16'h020;
  localparam bit [15:0] REG_TABLE_CMD   = 16'h030;
  localparam bit [15:0] REG_LOG_STATUS  = 16'h040;
  localparam bit [15:0] REG_LOG_INDEX   = 16'h044;
  localparam bit [15:0] REG_LOG_DATA_LO = 16'h048;
  localparam bit [15:0] REG_LOG_DATA_HI = 16'h04C;
  localparam bit [15:0] REG_COUNT       = 16'h080;

  // Link: sources 0x40 to 0x5F, local die 1, peer die 2
  localparam bit [7:0]  SRC_LO    = 8'h40;
  localparam bit [7:0]  SRC_HI    = 8'h5F;
  localparam bit [31:0] LINK      = {8'hC3, 4'h0, 2'd2, 2'd1, SRC_HI, SRC_LO};
  localparam bit [7:0]  AGENT     = SRC_LO + 8'd1;
  localparam bit [7:0]  HOME_NODE = 8'h90;

  // Region 0 local, region 1 peer, both of class 3
  localparam bit [63:0]  HOME_ROW = {16'h0, 16'h0, 16'h001D, 16'h001B};
  localparam bit [127:0] PERM_ROW = '1;

  // Control tag answered before the reset, tags held across it (groups 0,
  // 1, 7, 8, 12 and 15 of 16) and a tag that is never snooped. All lie below
  // 256, so that the 256-tag derivative tracks them too, and each snoop beat
  // pairs an odd tag with an even one in another bank of three.
  localparam int CONTROL_TAG  = 42;
  localparam int HELD_TAGS[6] = '{5, 21, 127, 130, 200, 255};
  localparam int SPARE_TAG    = 172;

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
    $display("ERROR at %0t: %s", $time, msg);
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
  // Fabric (east): beat credits and outbound beats
  // ==========================================================================

  // A credit read after edge n is counted one cycle later, so it is spent on
  // a beat sampled at edge n+2 at the earliest.
  int    credits     = 0;
  bit    credit_seen = 0;
  beat_t fab_queue[$];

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
      if (fab_queue.size() > 0 && credits > 0) begin
        fab_rx_valid = 1;
        fab_rx_data  = fab_queue.pop_front();
        credits--;
      end
    end
  end

  // ==========================================================================
  // Adapter (west): inbound beats and what reaches fab_tx
  // ==========================================================================

  beat_t fdi_queue[$];
  beat_t fab_tx_seen[$];

  always @(negedge clk_core) begin
    fdi_rx_valid = 0;
    if (fdi_queue.size() > 0 && fdi_rx_ready === 1'b1) begin
      fdi_rx_valid = 1;
      fdi_rx_data  = fdi_queue.pop_front();
    end
    if (fab_tx_valid === 1'b1)
      fab_tx_seen.push_back(fab_tx_data);
  end

  // One inbound header beat, returned as it reaches the fabric
  task automatic inbound(input beat_t sent, output beat_t got);
    int waited;
    fab_tx_seen.delete();
    fdi_queue.push_back(sent);
    waited = 0;
    while (fab_tx_seen.size() == 0 && waited < 40) begin
      @(negedge clk_core);
      waited++;
    end
    if (fab_tx_seen.size() == 0) begin
      fail("an inbound beat never reached fab_tx");
      got = 'x;
      return;
    end
    got = fab_tx_seen.pop_front();
    cycles(4);
    if (fab_tx_seen.size() != 0)
      fail($sformatf("%0d extra beats on fab_tx for one inbound beat", fab_tx_seen.size()));
  endtask

  task automatic outbound(input beat_t sent);
    int waited;
    fab_queue.push_back(sent);
    waited = 0;
    while (fab_queue.size() > 0 && waited < 40) begin
      @(negedge clk_core);
      waited++;
    end
    if (fab_queue.size() > 0)
      fail("no beat credit for an outbound beat");
  endtask

  // ==========================================================================
  // Headers
  // ==========================================================================

  function automatic bit [57:0] line_of(int tag);
    bit [63:0] addr;
    addr        = 64'h0000_0000_1000_0000 + 64'(tag) * 64'h0003_2c40;
    addr[37:28] = 10'd1;
    return addr[63:6];
  endfunction

  function automatic hdr_t snoop(int tag);
    hdr_t h;
    h          = '0;
    h[3:0]     = tag[0] ? OP_SNP_INV : OP_SNP_SHARED;
    h[15:8]    = HOME_NODE;
    h[23:16]   = AGENT;
    h[33:24]   = tag;
    h[37:34]   = 4'b0011;
    h[127:64]  = {line_of(tag), 6'h00};
    h[63:40]   = 24'h5A_A5_3C;
    return h;
  endfunction

  // A legal answer: state S, address inside the snooped line
  function automatic hdr_t response(int tag);
    hdr_t h;
    h          = '0;
    h[3:0]     = OP_SNP_RESP;
    h[15:8]    = AGENT;
    h[23:16]   = HOME_NODE;
    h[33:24]   = tag;
    h[35:34]   = 2'd1;
    h[127:64]  = {line_of(tag), 6'h15};
    h[63:40]   = 24'hC3_3C_0F;
    return h;
  endfunction

  function automatic hdr_t read_request();
    hdr_t h;
    h          = '0;
    h[3:0]     = OP_RD_SHARED;
    h[15:8]    = AGENT;
    h[33:24]   = 10'd77;
    h[127:64]  = 64'h0000_0000_0123_4540;
    return h;
  endfunction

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

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (fdi_rx_ready !== 1'b1 && waited < 600) begin
      @(negedge clk_core);
      waited++;
    end
    if (fdi_rx_ready !== 1'b1)
      fail("fdi_rx_ready did not rise within 600 cycles of core reset");
  endtask

  // LINK, interrupt enable, home row 0 and the agent's permission row
  task automatic load_policy();
    bit [31:0] status;
    wait_ready();
    reg_wr(REG_LINK, LINK);
    reg_wr(REG_IRQ_ENABLE, 32'h0000_07FE);
    commit(0, 0, {64'h0, HOME_ROW});
    commit(1, AGENT, PERM_ROW);
    wait_table_free(0);
    wait_table_free(1);
    reg_rd(REG_STATUS, status);
    if (status[3])
      fail("a table commit was refused");
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  function automatic hdr_t slot(beat_t b, int s);
    return b[128*s +: 128];
  endfunction

  function automatic void expect_passed(beat_t got, hdr_t sent, int s, string what);
    if (slot(got, s) !== sent)
      fail($sformatf("%s in slot %0d: sent %h, fab_tx %h, expected unchanged", what, s, sent, slot(got, s)));
    else
      pass($sformatf("%s in slot %0d passed unchanged", what, s));
  endfunction

  // A removed message keeps every field and gets the discard bit
  function automatic void expect_removed(beat_t got, hdr_t sent, int s, string what);
    hdr_t want;
    want    = sent;
    want[5] = 1'b1;
    if (slot(got, s) !== want)
      fail($sformatf("%s in slot %0d: sent %h, fab_tx %h, expected %h (discarded as RESP_UNEXPECTED)",
                     what, s, sent, slot(got, s), want));
    else
      pass($sformatf("%s in slot %0d discarded", what, s));
  endfunction

  task automatic expect_count(int cause, int want, string when);
    bit [31:0] count;
    reg_rd(REG_COUNT + 16'(4 * cause), count);
    if (count != want)
      fail($sformatf("COUNT[%0d] %0s reads %0d, expected %0d", cause, when, count, want));
    else
      pass($sformatf("COUNT[%0d] %0s reads %0d", cause, when, count));
  endtask

  task automatic expect_log_row(int row, int s, int tag);
    bit [31:0] low, high;
    bit [63:0] entry, want;
    bit [57:0] line;
    line = line_of(tag);
    reg_wr(REG_LOG_INDEX, 32'(row));
    reg_rd(REG_LOG_DATA_LO, low);
    reg_rd(REG_LOG_DATA_HI, high);
    entry       = {high, low};
    want        = '0;
    want[3:0]   = RESP_UNEXPECTED;
    want[5:4]   = s;
    want[11:8]  = OP_SNP_RESP;
    want[19:12] = AGENT;
    want[29:20] = tag;
    want[63:30] = line[33:0];
    if (entry !== want)
      fail($sformatf("log row %0d reads %h, expected %h (tag %0d, slot %0d)", row, entry, want, tag, s));
    else
      pass($sformatf("log row %0d is RESP_UNEXPECTED of tag %0d in slot %0d", row, tag, s));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    beat_t     sent, got;
    bit [31:0] value;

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
    load_policy();

    // Snoops, at most one per tracker bank in a beat
    outbound({256'h0, snoop(HELD_TAGS[0]), snoop(CONTROL_TAG)});
    outbound({256'h0, snoop(HELD_TAGS[4]), snoop(HELD_TAGS[1])});
    outbound({256'h0, snoop(HELD_TAGS[5]), snoop(HELD_TAGS[3])});
    outbound({384'h0, snoop(HELD_TAGS[2])});
    cycles(12);
    expect_count(FABRIC_SNOOP, 0, "after the snoops (every tag recorded)");

    // Controls: an answer to a recorded tag and a read pass, an answer to a
    // tag never snooped is removed
    sent = {256'h0, read_request(), response(CONTROL_TAG)};
    inbound(sent, got);
    expect_passed(got, slot(sent, 0), 0, $sformatf("answer to snooped tag %0d", CONTROL_TAG));
    expect_passed(got, slot(sent, 1), 1, "permitted read");
    sent = {384'h0, response(SPARE_TAG)};
    inbound(sent, got);
    expect_removed(got, slot(sent, 0), 0, $sformatf("answer to unsnooped tag %0d", SPARE_TAG));
    expect_count(RESP_UNEXPECTED, 1, "before the core reset");

    // Core reset with the other tags outstanding. The outbound stream is kept
    // busy with empty header beats so that the reset meets traffic.
    for (int i = 0; i < 8; i++)
      fab_queue.push_back('0);
    cycles(3);
    #(period_ns * 0.35);
    rst_core_n = 0;
    fab_queue.delete();
    cycles(2);
    if (fdi_rx_ready !== 1'b0 || fab_rx_credit !== 1'b0 || fab_tx_valid !== 1'b0 || fdi_tx_valid !== 1'b0)
      fail("fdi_rx_ready, fab_rx_credit, fab_tx_valid or fdi_tx_valid high in core reset");
    cycles(10);
    #(period_ns * 0.3);
    rst_core_n = 1;
    cycles(20);
    if (fdi_rx_ready !== 1'b0)
      fail("fdi_rx_ready high before the tables were cleared");
    load_policy();
    expect_count(RESP_UNEXPECTED, 0, "after the core reset");
    reg_rd(REG_LOG_STATUS, value);
    if (value[8:0] != 0)
      fail($sformatf("LOG_STATUS reads %h after the core reset, expected 0", value));
    reg_rd(REG_IRQ_STATUS, value);
    if (value != 0)
      fail($sformatf("IRQ_STATUS reads %h after the core reset, expected 0", value));

    // Answers to the tags snooped before the reset
    sent = {response(HELD_TAGS[3]), response(HELD_TAGS[2]), response(HELD_TAGS[1]), response(HELD_TAGS[0])};
    inbound(sent, got);
    for (int s = 0; s < 4; s++)
      expect_removed(got, slot(sent, s), s, $sformatf("answer to tag %0d snooped before the reset", HELD_TAGS[s]));
    sent = {read_request(), 128'h0, response(HELD_TAGS[5]), response(HELD_TAGS[4])};
    inbound(sent, got);
    for (int s = 0; s < 2; s++)
      expect_removed(got, slot(sent, s), s, $sformatf("answer to tag %0d snooped before the reset", HELD_TAGS[4 + s]));
    expect_passed(got, slot(sent, 3), 3, "permitted read after reloading");
    cycles(30);

    expect_count(RESP_UNEXPECTED, 6, "after the answers");
    expect_count(RESP_ILLEGAL, 0, "after the answers");
    reg_rd(REG_LOG_STATUS, value);
    if (value[8:0] != 6)
      fail($sformatf("LOG_STATUS reads %h, expected 6 rows written since the reset", value));
    for (int row = 0; row < 6; row++)
      expect_log_row(row, row % 4, HELD_TAGS[row]);
    reg_rd(REG_IRQ_STATUS, value);
    if (!value[RESP_UNEXPECTED])
      fail($sformatf("IRQ_STATUS reads %h, bit %0d clear", value, RESP_UNEXPECTED));

    // A tag snooped again after the reset is answered as usual
    outbound({384'h0, snoop(HELD_TAGS[0])});
    cycles(12);
    sent = {384'h0, response(HELD_TAGS[0])};
    inbound(sent, got);
    expect_passed(got, slot(sent, 0), 0, $sformatf("answer to tag %0d snooped again after the reset", HELD_TAGS[0]));
    expect_count(RESP_UNEXPECTED, 6, "at the end");

    finish_bench();
  end

endmodule
