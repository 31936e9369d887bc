// ============================================================================
// cfw_snoop_banks_tb.sv : snoop tracker banks of the 256-tag derivative
// ============================================================================

// The expected outcomes are those of the 256-tag derivative, whose tracker
// has two banks a slot split by tag parity. The bench takes no defines, so it
// runs on the derivative's RTL only, and it fails on the 384-tag design.

`timescale 1ns/1ps

module cfw_snoop_banks_tb;

  localparam int SCAN_CHAINS = 16;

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

  localparam int NO_SNOOP = -1;

  typedef logic [511:0] beat_t;
  typedef logic [127:0] hdr_t;
  typedef int           slot_tags_t[4];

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
  // Fabric (east): beat credits, outbound beats and what reaches fdi_tx
  // ==========================================================================

  // A credit read after edge n is counted one cycle later, so it is spent on
  // a beat sampled at edge n+2 at the earliest.
  int    credits     = 0;
  bit    credit_seen = 0;
  beat_t fab_queue[$];
  beat_t fdi_tx_seen[$];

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
    if (fdi_tx_valid === 1'b1)
      fdi_tx_seen.push_back(fdi_tx_data);
  end

  // One outbound header beat, which must leave on fdi_tx unchanged
  task automatic outbound(input beat_t sent);
    int waited;
    fdi_tx_seen.delete();
    fab_queue.push_back(sent);
    waited = 0;
    while (fab_queue.size() > 0 && waited < 40) begin
      @(negedge clk_core);
      waited++;
    end
    if (fab_queue.size() > 0) begin
      fail("no beat credit for an outbound beat");
      return;
    end
    cycles(8);
    if (fdi_tx_seen.size() != 1)
      fail($sformatf("%0d beats on fdi_tx for one outbound beat", fdi_tx_seen.size()));
    else if (fdi_tx_seen[0] !== sent)
      fail($sformatf("outbound beat changed on fdi_tx: sent %h, got %h", sent, fdi_tx_seen[0]));
  endtask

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

  // A header beat and its data beats, returned as they reach the fabric
  task automatic inbound(input beat_t sent[$], output beat_t got[$]);
    int waited;
    fab_tx_seen.delete();
    got.delete();
    foreach (sent[i])
      fdi_queue.push_back(sent[i]);
    waited = 0;
    while (fab_tx_seen.size() < sent.size() && waited < 40) begin
      @(negedge clk_core);
      waited++;
    end
    cycles(4);
    if (fab_tx_seen.size() != sent.size())
      fail($sformatf("%0d beats on fab_tx for %0d inbound beats", fab_tx_seen.size(), sent.size()));
    got = fab_tx_seen;
  endtask

  // ==========================================================================
  // Headers
  // ==========================================================================

  // A line of its own for every tag, in region 1 (peer)
  function automatic bit [57:0] line_of(int tag);
    bit [63:0] addr;
    addr        = 64'h0000_0000_1000_0000 + 64'(tag) * 64'h0003_2c40;
    addr[37:28] = 10'd1;
    return addr[63:6];
  endfunction

  function automatic bit [3:0] snoop_opcode(int tag);
    return tag[1] ? OP_SNP_INV : OP_SNP_SHARED;
  endfunction

  function automatic hdr_t snoop(int tag);
    hdr_t h;
    h          = '0;
    h[3:0]     = snoop_opcode(tag);
    h[15:8]    = HOME_NODE;
    h[23:16]   = AGENT;
    h[33:24]   = 10'(tag);
    h[37:34]   = 4'b0011;
    h[127:64]  = {line_of(tag), 6'h00};
    h[63:40]   = 24'h5A_A5_3C;
    return h;
  endfunction

  // A legal answer: state S, address inside the snooped line
  function automatic hdr_t response(int tag, bit with_data);
    hdr_t h;
    h          = '0;
    h[3:0]     = OP_SNP_RESP;
    h[4]       = with_data;
    h[15:8]    = AGENT;
    h[23:16]   = HOME_NODE;
    h[33:24]   = 10'(tag);
    h[35:34]   = 2'd1;
    h[127:64]  = {line_of(tag), 6'h15};
    h[63:40]   = 24'hC3_3C_0F;
    return h;
  endfunction

  function automatic beat_t data_of(int tag);
    return {16{32'hDA7A_0000 | 32'(tag)}};
  endfunction

  function automatic hdr_t slot(beat_t b, int s);
    return b[128*s +: 128];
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

  // LINK, interrupt enable, home row 0 and the agent's permission row
  task automatic load_policy();
    bit [31:0] status;
    int        waited;
    waited = 0;
    while (fdi_rx_ready !== 1'b1 && waited < 600) begin
      @(negedge clk_core);
      waited++;
    end
    if (fdi_rx_ready !== 1'b1)
      fail("fdi_rx_ready did not rise within 600 cycles of core reset");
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
  // Log and counters
  // ==========================================================================

  // Bit 7 of a row has no value in the specification and is not compared
  localparam bit [63:0] ROW_MASK = ~64'h80;

  function automatic bit [63:0] log_row(int cause, int s, bit outbound_row, hdr_t h);
    bit [63:0] row;
    bit [57:0] line;
    line       = h[127:70];
    row        = '0;
    row[3:0]   = 4'(cause);
    row[5:4]   = 2'(s);
    row[6]     = outbound_row;
    row[11:8]  = h[3:0];
    row[19:12] = h[15:8];
    row[29:20] = h[33:24];
    row[63:30] = line[33:0];
    return row;
  endfunction

  task automatic log_pointer(output int pointer);
    bit [31:0] value;
    reg_rd(REG_LOG_STATUS, value);
    pointer = value[7:0];
    if (value[8])
      fail("LOG_STATUS reads WRAPPED");
  endtask

  // The rows written since a pointer must be exactly the expected ones. The
  // specification gives no order among the outbound entries of one beat, so
  // the rows are matched as a set.
  task automatic expect_rows(int first, bit [63:0] want[$], string what);
    int        last;
    bit [31:0] low, high;
    bit [63:0] entry;
    int        found;
    log_pointer(last);
    if (last - first != want.size()) begin
      fail($sformatf("%s: %0d log rows written, expected %0d", what, last - first, want.size()));
      return;
    end
    for (int row = first; row < last; row++) begin
      reg_wr(REG_LOG_INDEX, 32'(row));
      reg_rd(REG_LOG_DATA_LO, low);
      reg_rd(REG_LOG_DATA_HI, high);
      entry = {high, low};
      found = -1;
      foreach (want[i])
        if (found < 0 && (entry & ROW_MASK) === (want[i] & ROW_MASK))
          found = i;
      if (found < 0)
        fail($sformatf("%s: log row %0d reads %h, which no expected row matches", what, row, entry));
      else
        want.delete(found);
    end
  endtask

  task automatic expect_count(int cause, int want, string what);
    bit [31:0] count;
    reg_rd(REG_COUNT + 16'(4 * cause), count);
    if (count != want)
      fail($sformatf("%s: COUNT[%0d] reads %0d, expected %0d", what, cause, count, want));
  endtask

  task automatic expect_irq(bit [11:0] want, string what);
    bit [31:0] value;
    reg_rd(REG_IRQ_STATUS, value);
    if (value[11:0] !== want)
      fail($sformatf("%s: IRQ_STATUS reads %h, expected %h", what, value, want));
  endtask

  task automatic clear_events();
    reg_wr(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_wr(REG_COUNT + 16'(4 * RESP_UNEXPECTED), 0);
    reg_wr(REG_COUNT + 16'(4 * RESP_ILLEGAL), 0);
    reg_wr(REG_COUNT + 16'(4 * FABRIC_SNOOP), 0);
  endtask

  function automatic string fate(bit recorded);
    return recorded ? "recorded" : "refused";
  endfunction

  // ==========================================================================
  // One snoop beat and its answers
  // ==========================================================================

  // Snoops in the slots whose tag is not NO_SNOOP, and the set of slots
  // expected to be recorded. Every other snoop must be refused: a
  // FABRIC_SNOOP row, COUNT[9] and IRQ_STATUS bit 9. Each snoop is then
  // answered in the slot of its snoop, and an answer must pass unchanged
  // exactly where its snoop was recorded, and otherwise be discarded (data
  // beat zeroed) and logged as RESP_UNEXPECTED.
  task automatic snoop_beat(string what, slot_tags_t tags, bit [3:0] recorded, bit with_data);
    beat_t     sent, answers, got[$];
    beat_t     inbound_beats[$];
    bit [63:0] want[$];
    int        refused, pointer, errors_before, data_index;
    string     outcome;

    errors_before = errors;
    sent    = '0;
    answers = '0;
    refused = 0;
    for (int s = 0; s < 4; s++) begin
      if (tags[s] == NO_SNOOP)
        continue;
      sent[128*s +: 128]    = snoop(tags[s]);
      answers[128*s +: 128] = response(tags[s], with_data);
      if (!recorded[s]) begin
        refused++;
        want.push_back(log_row(FABRIC_SNOOP, s, 1, snoop(tags[s])));
      end
    end

    // Snoops
    clear_events();
    log_pointer(pointer);
    outbound(sent);
    cycles(4);
    expect_count(FABRIC_SNOOP, refused, what);
    expect_irq(refused > 0 ? 12'(1) << FABRIC_SNOOP : 12'h0, $sformatf("%s, after the snoops", what));
    expect_rows(pointer, want, $sformatf("%s, snoops", what));

    // Answers, after the snoops have left on fdi_tx
    want.delete();
    for (int s = 0; s < 4; s++)
      if (tags[s] != NO_SNOOP && !recorded[s])
        want.push_back(log_row(RESP_UNEXPECTED, s, 0, slot(answers, s)));
    reg_wr(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    log_pointer(pointer);
    inbound_beats.push_back(answers);
    if (with_data)
      for (int s = 0; s < 4; s++)
        if (tags[s] != NO_SNOOP)
          inbound_beats.push_back(data_of(tags[s]));
    inbound(inbound_beats, got);
    if (got.size() == inbound_beats.size()) begin
      data_index = 1;
      for (int s = 0; s < 4; s++) begin
        hdr_t expected;
        if (tags[s] == NO_SNOOP) begin
          if (slot(got[0], s) !== '0)
            fail($sformatf("%s: null slot %0d reads %h on fab_tx", what, s, slot(got[0], s)));
          continue;
        end
        expected    = slot(answers, s);
        expected[5] = !recorded[s];
        if (slot(got[0], s) !== expected)
          fail($sformatf("%s: answer to tag %0d in slot %0d: fab_tx %h, expected %h (%s)", what, tags[s], s,
                         slot(got[0], s), expected, fate(recorded[s])));
        if (with_data) begin
          if (got[data_index] !== (recorded[s] ? data_of(tags[s]) : beat_t'('0)))
            fail($sformatf("%s: data beat of the answer to tag %0d reads %h, expected %h (snoop %s)", what, tags[s],
                           got[data_index], recorded[s] ? data_of(tags[s]) : beat_t'('0), fate(recorded[s])));
          data_index++;
        end
      end
    end
    cycles(4);
    expect_count(RESP_UNEXPECTED, refused, what);
    expect_count(RESP_ILLEGAL, 0, what);
    expect_count(FABRIC_SNOOP, refused, $sformatf("%s, after the answers", what));
    expect_irq(refused > 0 ? 12'(1) << RESP_UNEXPECTED : 12'h0, $sformatf("%s, after the answers", what));
    expect_rows(pointer, want, $sformatf("%s, answers", what));

    if (errors == errors_before) begin
      outcome = "";
      for (int s = 0; s < 4; s++)
        if (tags[s] != NO_SNOOP)
          outcome = {outcome, $sformatf(" %0d:%0d %s", s, tags[s], fate(recorded[s]))};
      pass($sformatf("%s (slot:tag%s)", what, outcome));
    end
  endtask

  function automatic slot_tags_t two_snoops(int first, int first_tag, int second, int second_tag);
    slot_tags_t tags;
    tags         = '{NO_SNOOP, NO_SNOOP, NO_SNOOP, NO_SNOOP};
    tags[first]  = first_tag;
    tags[second] = second_tag;
    return tags;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int pair, base;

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
        #(period_ns * 200000.0);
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

    // Every pair of slots. The tags of each same-bank pair differ in bit 1
    // and those of the mixed pair agree in it, so a bank taken from another
    // tag bit changes the outcome.
    pair = 0;
    for (int first = 0; first < 4; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        base = 16 + 8 * pair;
        snoop_beat($sformatf("two even snoops in slots %0d and %0d", first, second),
                   two_snoops(first, base, second, base + 2), 4'(1 << first), pair[0]);
        snoop_beat($sformatf("two odd snoops in slots %0d and %0d", first, second),
                   two_snoops(first, base + 1, second, base + 3), 4'(1 << first), !pair[0]);
        if (pair[0])
          snoop_beat($sformatf("odd and even snoop in slots %0d and %0d", first, second),
                     two_snoops(first, base + 5, second, base + 4), 4'(1 << first) | 4'(1 << second), 0);
        else
          snoop_beat($sformatf("even and odd snoop in slots %0d and %0d", first, second),
                     two_snoops(first, base + 4, second, base + 5), 4'(1 << first) | 4'(1 << second), 0);
        pair++;
      end
    end

    // Four snoops in one beat
    snoop_beat("odd, even, even, odd", '{131, 130, 134, 133}, 4'b0011, 1);
    snoop_beat("four odd", '{141, 143, 145, 147}, 4'b0001, 0);
    snoop_beat("four even", '{150, 152, 154, 156}, 4'b0001, 1);

    // Tag limit: 255 is the last tag tracked
    snoop_beat("tags 255 and 254", '{NO_SNOOP, 255, NO_SNOOP, 254}, 4'b1010, 1);
    snoop_beat("tags 256 and 383", '{256, 383, NO_SNOOP, NO_SNOOP}, 4'b0000, 1);
    snoop_beat("tags 384 and 1023", '{NO_SNOOP, NO_SNOOP, 384, 1023}, 4'b0000, 1);

    // A snoop with a tag at or above 256 takes no bank, so the next snoop of
    // its parity in the beat is still the first of its bank
    snoop_beat("tags 383 and 256 before 243 and 242", '{383, 256, 243, 242}, 4'b1100, 0);
    snoop_beat("tags 1023 and 384 before 245 and 244", '{1023, 384, 245, 244}, 4'b1100, 1);

    finish_bench();
  end

endmodule
