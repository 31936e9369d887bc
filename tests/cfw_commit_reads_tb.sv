// ============================================================================
// cfw_commit_reads_tb.sv : table commits beside a slot reading another row
// ============================================================================

`timescale 1ns/1ps

module cfw_commit_reads_tb;

  localparam int SCAN_CHAINS = 16;

  localparam bit [3:0] OP_NULL        = 4'h0;
  localparam bit [3:0] OP_RD_SHARED   = 4'h1;
  localparam bit [3:0] OP_RD_UNIQUE   = 4'h2;
  localparam bit [3:0] OP_EVICT_CLEAN = 4'h5;

  localparam bit [15:0] REG_LINK        = 16'h008;
  localparam bit [15:0] REG_STATUS      = 16'h00C;
  localparam bit [15:0] REG_TABLE_DATA0 = 16'h020;
  localparam bit [15:0] REG_TABLE_CMD   = 16'h030;

  localparam bit [3:0] INIT_DONE   = 4'b0001;
  localparam bit [3:0] HOME_BUSY   = 4'b0010;
  localparam bit [3:0] PERM_BUSY   = 4'b0100;
  localparam bit [3:0] CMD_REFUSED = 4'b1000;

  localparam int HOME = 0;
  localparam int PERM = 1;

  // Link: sources 0x40 to 0x5F, local die 1, peer die 2
  localparam bit [31:0] LINK      = {8'hC3, 4'h0, 2'd2, 2'd1, 8'h5F, 8'h40};
  localparam bit [7:0]  HOME_NODE = 8'h90;

  // Agents of the streams: every permission, and read and write in every class
  localparam bit [7:0]   HOME_AGENT = 8'h41;
  localparam bit [7:0]   PERM_AGENT = 8'h55;
  localparam bit [127:0] HOME_AGENT_ROW = '1;
  localparam bit [127:0] PERM_AGENT_ROW = {32{4'h3}};

  // Home row A: four valid local regions of classes 3, 5, 7 and 9
  localparam bit [7:0]  HOME_ROW_A   = 8'h5A;
  localparam bit [63:0] HOME_A_VALUE = {16'h004B, 16'h003B, 16'h002B, 16'h001B};
  localparam bit [9:0]  REGION_A     = {HOME_ROW_A, 2'b00};

  // Committed values: a home row of a local region of class 3, a peer region,
  // an invalid region and a local region of class 9; a permission row of
  // read and writeback in class 3 and write in class 5
  localparam bit [63:0]  HOME_B_VALUE = {16'h004B, 16'h0000, 16'h002D, 16'h001B};
  localparam bit [127:0] PERM_B_VALUE = 128'h0020_5000;

  // Probe headers that pass (bit i for probe header i); a row never
  // committed denies every one
  localparam bit [3:0] HOME_A_PASSES = 4'b1111;
  localparam bit [3:0] HOME_B_PASSES = 4'b1001;
  localparam bit [3:0] PERM_A_PASSES = 4'b1011;
  localparam bit [3:0] PERM_B_PASSES = 4'b0101;
  localparam bit [3:0] DENY_ALL      = 4'b0000;

  // A beat sampled at edge n is read on fab_tx just after edge n+6
  localparam int FAB_TX_DELAY = 6;

  localparam int STREAM_LEAD  = 16;
  localparam int STREAM_TAIL  = 10;
  localparam int STREAM_DRAIN = 8;

  typedef logic [511:0] beat_t;
  typedef logic [127:0] hdr_t;

  typedef struct {
    int    sampled;
    bit    probe;
    int    stream_slot;
    int    side_slot;
    beat_t sent;
    beat_t want;
  } flight_t;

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
  // Clocks, edge count and errors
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

  int cyc = 0;

  always @(posedge clk_core)
    cyc++;

  task automatic cycles(int n);
    repeat (n)
      @(negedge clk_core);
  endtask

  // ==========================================================================
  // Headers
  // ==========================================================================

  int next_tag = 0;

  // A request of one agent to a line of a region; bits 63:40 are reserved
  // and must pass unchanged
  function automatic hdr_t request(bit [3:0] opcode, bit [7:0] src, bit [9:0] region);
    hdr_t h;
    h          = '0;
    h[3:0]     = opcode;
    h[15:8]    = src;
    h[23:16]   = HOME_NODE;
    h[33:24]   = 10'(next_tag);
    h[63:40]   = 24'hA5_C3_5A;
    h[127:64]  = {26'h0, region, 22'(next_tag * 7 + 3), 6'h00};
    next_tag   = (next_tag + 1) % 1024;
    return h;
  endfunction

  // Home probes read the four regions of the row; permission probes are
  // requests of the row's agent to home row A: a read, a write and a
  // writeback in class 3, and a read in class 5
  function automatic hdr_t probe_header(int table_sel, int row, int index);
    if (table_sel == HOME)
      return request(OP_RD_SHARED, HOME_AGENT, 10'(4 * row + index));
    case (index)
      0:       return request(OP_RD_SHARED, 8'(row), REGION_A);
      1:       return request(OP_RD_UNIQUE, 8'(row), REGION_A);
      2:       return request(OP_EVICT_CLEAN, 8'(row), REGION_A);
      default: return request(OP_RD_SHARED, 8'(row), REGION_A + 10'd1);
    endcase
  endfunction

  // A removed message keeps every field and gets the discard bit
  function automatic hdr_t outcome(hdr_t sent, bit passes);
    hdr_t want;
    want = sent;
    if (!passes)
      want[5] = 1'b1;
    return want;
  endfunction

  function automatic string opcode_name(hdr_t h);
    case (h[3:0])
      OP_NULL:        return "null slot";
      OP_RD_SHARED:   return "RD_SHARED";
      OP_RD_UNIQUE:   return "RD_UNIQUE";
      OP_EVICT_CLEAN: return "EVICT_CLEAN";
      default:        return $sformatf("opcode %h", h[3:0]);
    endcase
  endfunction

  function automatic string describe(hdr_t h);
    if (h[3:0] == OP_NULL)
      return opcode_name(h);
    return $sformatf("%s of agent %h, tag %0d, region %h (home row %h)", opcode_name(h), h[15:8],
                     h[33:24], h[101:92], h[101:94]);
  endfunction

  function automatic string brief(hdr_t sent, hdr_t want);
    return $sformatf("%s of %h to region %h %s", opcode_name(sent), sent[15:8], sent[101:92],
                     want[5] ? "denied" : "passed");
  endfunction

  function automatic string verdict_text(hdr_t want);
    return want[5] ? "removed with the discard bit" : "unchanged";
  endfunction

  // ==========================================================================
  // Adapter (west) and fabric output
  // ==========================================================================

  // The stream puts a request to home row A in its slot in every cycle, and
  // a queued side header, if any, in the side slot
  bit    stream_on    = 0;
  int    stream_table = HOME;
  int    stream_slot  = 0;
  int    side_slot    = 1;
  hdr_t  side_queue[$];
  bit    side_passes[$];
  int    stream_sent;
  int    stream_checked;
  string stream_text;

  beat_t   probe_sent[$];
  beat_t   probe_want[$];
  flight_t in_flight[$];
  string   probe_text;

  function automatic void check_output(beat_t got);
    flight_t f;
    bit      beat_ok;
    hdr_t    sent, want, seen;
    string   what;
    if (in_flight.size() == 0) begin
      fail($sformatf("a beat on fab_tx after edge %0d that no inbound beat explains", cyc));
      return;
    end
    f = in_flight.pop_front();
    if (cyc != f.sampled + FAB_TX_DELAY)
      fail($sformatf("the beat sampled at edge %0d was read on fab_tx just after edge %0d, not %0d",
                     f.sampled, cyc, f.sampled + FAB_TX_DELAY));
    beat_ok = 1;
    for (int s = 0; s < 4; s++) begin
      sent = f.sent[128*s +: 128];
      want = f.want[128*s +: 128];
      seen = got[128*s +: 128];
      what = (!f.probe && s == f.stream_slot) ? stream_text : probe_text;
      if (seen !== want) begin
        beat_ok = 0;
        fail($sformatf("%s: slot %0d, %s sampled at edge %0d reached fab_tx as %h, expected %s",
                       what, s, describe(sent), f.sampled, seen, verdict_text(want)));
      end
      else if (!f.probe && s == f.stream_slot)
        stream_checked++;
      else if (!f.probe && s == f.side_slot)
        pass($sformatf("%s: slot %0d, %s %s", probe_text, s, describe(sent), verdict_text(want)));
    end
    if (f.probe && beat_ok)
      pass($sformatf("%s: %s, %s, %s, %s", probe_text,
                     brief(f.sent[127:0], f.want[127:0]), brief(f.sent[255:128], f.want[255:128]),
                     brief(f.sent[383:256], f.want[383:256]), brief(f.sent[511:384], f.want[511:384])));
  endfunction

  always @(negedge clk_core) begin
    beat_t sent, want;
    int    side;

    if (fab_tx_valid === 1'b1)
      check_output(fab_tx_data);

    fdi_rx_valid = 0;
    if (stream_on || probe_sent.size() > 0) begin
      if (fdi_rx_ready !== 1'b1)
        fail("fdi_rx_ready low while the adapter has a beat to send");
      else if (stream_on) begin
        hdr_t h;
        sent = '0;
        side = -1;
        h    = request(OP_RD_SHARED, stream_table == HOME ? HOME_AGENT : PERM_AGENT,
                       REGION_A + 10'(stream_sent % 4));
        sent[128*stream_slot +: 128] = h;
        if (side_queue.size() > 0) begin
          side = side_slot;
          sent[128*side +: 128] = side_queue.pop_front();
          want = sent;
          want[128*side +: 128] = outcome(sent[128*side +: 128], side_passes.pop_front());
        end
        else
          want = sent;
        stream_sent++;
        fdi_rx_valid = 1;
        fdi_rx_data  = sent;
        in_flight.push_back('{cyc + 1, 1'b0, stream_slot, side, sent, want});
      end
      else begin
        sent         = probe_sent.pop_front();
        want         = probe_want.pop_front();
        fdi_rx_valid = 1;
        fdi_rx_data  = sent;
        in_flight.push_back('{cyc + 1, 1'b1, -1, -1, sent, want});
      end
    end
  end

  // Every beat sent must have reached fab_tx
  task automatic drain(string what);
    int waited;
    waited = 0;
    while ((in_flight.size() > 0 || probe_sent.size() > 0) && waited < 40) begin
      @(negedge clk_core);
      waited++;
    end
    if (in_flight.size() > 0 || probe_sent.size() > 0) begin
      fail($sformatf("%s: %0d inbound beats never reached fab_tx", what, in_flight.size() + probe_sent.size()));
      in_flight.delete();
      probe_sent.delete();
      probe_want.delete();
    end
  endtask

  // Four beats of the four probe headers of a row, rotated so that every
  // slot reads every one
  task automatic probe(int table_sel, int row, bit [3:0] passes, string what);
    beat_t sent, want;
    int    index;
    probe_text = what;
    for (int turn = 0; turn < 4; turn++) begin
      for (int s = 0; s < 4; s++) begin
        index = (s + turn) % 4;
        sent[128*s +: 128] = probe_header(table_sel, row, index);
        want[128*s +: 128] = outcome(sent[128*s +: 128], passes[index]);
      end
      probe_sent.push_back(sent);
      probe_want.push_back(want);
    end
    drain(what);
  endtask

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

  task automatic write_table_data(int table_sel, bit [127:0] value);
    for (int word = 0; word < (table_sel == PERM ? 4 : 2); word++)
      reg_wr(REG_TABLE_DATA0 + 16'(4 * word), value[32*word +: 32]);
  endtask

  task automatic write_table_cmd(int table_sel, int row);
    reg_wr(REG_TABLE_CMD, {23'h0, 1'(table_sel), 8'(row)});
  endtask

  task automatic commit(int table_sel, int row, bit [127:0] value);
    write_table_data(table_sel, value);
    wait_table_free(table_sel);
    write_table_cmd(table_sel, row);
  endtask

  function automatic string status_text(bit [3:0] value);
    return $sformatf("INIT_DONE %0d, HOME_BUSY %0d, PERM_BUSY %0d, CMD_REFUSED %0d",
                     value[0], value[1], value[2], value[3]);
  endfunction

  // Bits 31:4 of STATUS have no value in the specification
  task automatic expect_status(bit [3:0] want, string what);
    bit [31:0] value;
    reg_rd(REG_STATUS, value);
    if (value[3:0] !== want)
      fail($sformatf("STATUS %s reads %s, expected %s", what, status_text(value[3:0]), status_text(want)));
    else
      pass($sformatf("STATUS %s reads %s", what, status_text(want)));
  endtask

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
    commit(HOME, HOME_ROW_A, {64'h0, HOME_A_VALUE});
    commit(PERM, HOME_AGENT, HOME_AGENT_ROW);
    commit(PERM, PERM_AGENT, PERM_AGENT_ROW);
    wait_table_free(HOME);
    wait_table_free(PERM);
    reg_rd(REG_STATUS, status);
    if (status[3])
      fail("a table commit was refused while the policy was loaded");
  endtask

  // ==========================================================================
  // One commit beside a stream
  // ==========================================================================

  // Slot s reads row A in every cycle while row B of the same table is
  // committed, so that its copy has no free cycle until the stream stops.
  // Row B differs from row A in one bit (4 + s for the home table, s for the
  // permission table), and a second commit to row C must be refused.
  task automatic commit_case(int table_sel, int s);
    string      table_name, prefix;
    bit [7:0]   row_a, row_b, row_c;
    bit [3:0]   busy, a_passes, b_passes;
    bit [127:0] value_b;

    if (table_sel == HOME) begin
      table_name = "home";
      row_a      = HOME_ROW_A;
      row_b      = HOME_ROW_A ^ (8'h10 << s);
      row_c      = 8'hA0 + 8'(s);
      value_b    = {64'h0, HOME_B_VALUE};
      busy       = HOME_BUSY;
      a_passes   = HOME_A_PASSES;
      b_passes   = HOME_B_PASSES;
    end
    else begin
      table_name = "permission";
      row_a      = PERM_AGENT;
      row_b      = PERM_AGENT ^ (8'h01 << s);
      row_c      = 8'h48 + 8'(s);
      value_b    = PERM_B_VALUE;
      busy       = PERM_BUSY;
      a_passes   = PERM_A_PASSES;
      b_passes   = PERM_B_PASSES;
    end
    prefix = $sformatf("%s table, slot %0d", table_name, s);

    // Rows B and C before the commit
    probe(table_sel, row_b, DENY_ALL, $sformatf("%s: row %h before the commit", prefix, row_b));
    probe(table_sel, row_c, DENY_ALL, $sformatf("%s: row %h before the commit", prefix, row_c));
    write_table_data(table_sel, value_b);
    expect_status(INIT_DONE, $sformatf("%s: before the commit", prefix));

    // Stream on row A, commit of row B
    stream_table   = table_sel;
    stream_slot    = s;
    side_slot      = (s + 1) % 4;
    stream_sent    = 0;
    stream_checked = 0;
    stream_text    = $sformatf("%s: stream on row %h during the commit of row %h", prefix, row_a, row_b);
    stream_on      = 1;
    cycles(STREAM_LEAD);
    write_table_cmd(table_sel, row_b);

    // Row B under the stream, read in the next slot
    probe_text = $sformatf("%s: row %h read in slot %0d after the commit's reg_ack", prefix, row_b, side_slot);
    for (int index = 0; index < 4; index++) begin
      side_queue.push_back(probe_header(table_sel, row_b, index));
      side_passes.push_back(b_passes[index]);
    end

    expect_status(INIT_DONE | busy, $sformatf("%s: under the stream", prefix));
    write_table_cmd(table_sel, row_c);
    expect_status(INIT_DONE | busy | CMD_REFUSED, $sformatf("%s: after a second commit (row %h) under the stream", prefix, row_c));
    reg_wr(REG_STATUS, {28'h0, CMD_REFUSED});
    expect_status(INIT_DONE | busy, $sformatf("%s: after CMD_REFUSED was cleared", prefix));
    if (side_queue.size() > 0)
      fail($sformatf("%s: the stream did not send the reads of row %h", prefix, row_b));
    cycles(STREAM_TAIL);
    stream_on = 0;
    cycles(STREAM_DRAIN);
    expect_status(INIT_DONE, $sformatf("%s: at the first read after the stream", prefix));
    drain(stream_text);
    if (stream_checked == stream_sent && stream_sent > 0)
      pass($sformatf("%s: %0d reads of row %h in consecutive cycles passed unchanged", stream_text,
                     stream_sent, row_a));

    // Rows after the stream
    probe(table_sel, row_b, b_passes, $sformatf("%s: row %h after the stream (new value)", prefix, row_b));
    probe(table_sel, row_a, a_passes, $sformatf("%s: row %h after the stream (unchanged)", prefix, row_a));
    probe(table_sel, row_c, DENY_ALL, $sformatf("%s: row %h after the stream (refused commit)", prefix, row_c));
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
    load_policy();

    // Policy as loaded
    probe(HOME, HOME_ROW_A, HOME_A_PASSES, $sformatf("home table: row %h as loaded", HOME_ROW_A));
    probe(PERM, PERM_AGENT, PERM_A_PASSES, $sformatf("permission table: row %h as loaded", PERM_AGENT));

    for (int s = 0; s < 4; s++)
      commit_case(HOME, s);
    for (int s = 0; s < 4; s++)
      commit_case(PERM, s);

    finish_bench();
  end

endmodule
