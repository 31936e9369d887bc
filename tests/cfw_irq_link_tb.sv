// ============================================================================
// cfw_irq_link_tb.sv : clears that meet events, LINK write timing, reg_irq
// ============================================================================

// Directed bench of the same top as the locked bench, at its ports only. Its
// clocks keep a fixed relation (clk_reg five clk_core periods, each rising
// edge 0.7 clk_core periods before one of clk_core), so the clk_core edge at
// which a register write takes effect is known from the clk_reg edge at which
// the block samples reg_req: each write schedules its beats at chosen edges
// around it before raising reg_req. Clears of IRQ_STATUS, COUNT and LOG_DROP
// are swept against events acting from 5 edges before to 6 after them, every
// case checked against the stated outcome; LINK (with CPL_SRC) is widened and
// narrowed under a header in every cycle; reg_irq is timed at each of the five
// phases.
// Cause 11 is found through the register map (bit 11 of IRQ_ENABLE reads
// back 1), so the bench runs unchanged on every level and tracker size.

// The precision is 100 fs, so that half of a period given in picoseconds
// (0.4165 ns at 0.833 ns) is exact. A rounded half period would let clk_reg
// drift away from five clk_core periods, which the cases rely on.
`timescale 1ns/100fs

module cfw_irq_link_tb;

  localparam int SCAN_CHAINS = 16;

  localparam bit [3:0] OP_RD_SHARED  = 4'h1;
  localparam bit [3:0] OP_WB_DIRTY   = 4'h4;
  localparam bit [3:0] OP_SNP_SHARED = 4'h6;
  localparam bit [3:0] OP_RESERVED   = 4'hD;

  localparam int SRC_RANGE    = 1;
  localparam int MALFORMED    = 8;
  localparam int FABRIC_SNOOP = 9;
  localparam int WB_NO_WRITE  = 11;

  localparam bit [15:0] REG_LINK        = 16'h008;
  localparam bit [15:0] REG_STATUS      = 16'h00C;
  localparam bit [15:0] REG_IRQ_STATUS  = 16'h010;
  localparam bit [15:0] REG_IRQ_ENABLE  = 16'h014;
  localparam bit [15:0] REG_TABLE_DATA0 = 16'h020;
  localparam bit [15:0] REG_TABLE_CMD   = 16'h030;
  localparam bit [15:0] REG_COUNT       = 16'h080;
  localparam bit [15:0] REG_LOG_DROP    = 16'h0C0;

  // Timing stated by the interface specification (sections 7.2 and 7.3) for
  // the clocks of this bench: clk_reg is five clk_core periods, and each of
  // its rising edges comes 0.7 clk_core periods before one of clk_core. R is
  // the clk_reg edge at which the block first samples reg_req high for a
  // write; its write edge X is the ninth clk_core edge after R. An inbound
  // header sampled at edge n acts on IRQ_STATUS, COUNT and LOG_DROP at edge
  // n+5, an outbound snoop sampled at edge m at m+3. IRQ_STATUS is cleared
  // at X, COUNT and LOG_DROP at X+1, and an event that acts at the edge of
  // the clear wins.
  localparam int WRITE_EDGE  = 9;
  localparam int EVENT_EDGE  = 5;
  localparam int SNOOP_EDGE  = 3;
  localparam int CLEAR_DELAY = 1;

  // Link: sources 0x40 to 0x5F and CPL_SRC 0xC3 (old) or 0x40 to 0x7F and
  // 0xC4 (new), local die 1, peer die 2
  localparam bit [31:0] LINK_OLD = {8'hC3, 4'h0, 2'd2, 2'd1, 8'h5F, 8'h40};
  localparam bit [31:0] LINK_NEW = {8'hC4, 4'h0, 2'd2, 2'd1, 8'h7F, 8'h40};

  // Agents: full permissions inside both ranges, writeback without write
  // permission, full permissions inside the new range only, outside both
  localparam bit [7:0] AGENT_FULL    = 8'h41;
  localparam bit [7:0] AGENT_NOWRITE = 8'h42;
  localparam bit [7:0] AGENT_NEW     = 8'h70;
  localparam bit [7:0] AGENT_OUTSIDE = 8'h20;
  localparam bit [7:0] HOME_NODE     = 8'h90;

  // Region 0 local, region 1 peer, both of class 3; class 3 of the agent
  // without write permission has read, writeback and snoop
  localparam bit [63:0]  HOME_ROW     = {16'h0, 16'h0, 16'h001D, 16'h001B};
  localparam bit [127:0] PERM_FULL    = '1;
  localparam bit [127:0] PERM_NOWRITE = 128'h0000_D000;

  // Offsets swept around each clear, in clk_core edges from the write edge
  localparam int SWEEP_FIRST = -8;
  localparam int SWEEP_LAST  = 1;

  typedef logic [511:0] beat_t;
  typedef logic [127:0] hdr_t;

  // A beat for the adapter (west) or the fabric (east), at an offset in
  // clk_core edges from a write edge
  typedef struct {
    int    offset;
    bit    east;
    beat_t data;
  } stim_t;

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

  // clk_core rising edges are numbered from 1; edge_time gives each one's time
  int  cyc = 0;
  real edge_time[int];

  always @(posedge clk_core) begin
    cyc++;
    edge_time[cyc] = $realtime;
  end

  task automatic cycles(int n);
    repeat (n)
      @(negedge clk_core);
  endtask

  // Times of the last rise and fall of reg_irq and of the last rise of reg_ack
  real irq_rise_time = -1.0;
  real irq_fall_time = -1.0;
  real ack_rise_time = -1.0;

  always @(posedge reg_irq) irq_rise_time = $realtime;
  always @(negedge reg_irq) irq_fall_time = $realtime;
  always @(posedge reg_ack) ack_rise_time = $realtime;

  function automatic string signed_text(int value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  function automatic string same_text(bit same);
    return same ? ", same cycle" : "";
  endfunction

  function automatic string level_text(bit eco);
    return eco ? "present (ECO design or later)" : "absent (frozen design)";
  endfunction

  function automatic bit near(real a, real b);
    return a - b < 0.001 && b - a < 0.001;
  endfunction

  // ==========================================================================
  // Adapter (west): beats sampled at chosen edges, and what reaches fab_tx
  // ==========================================================================

  // A beat in schedule[n] is driven at the falling edge before edge n
  beat_t schedule[int];

  typedef struct {
    int    edge_seen;
    beat_t data;
  } seen_t;

  seen_t fab_tx_seen[$];

  // Source of each COMP_ERR on fdi_tx, by tag
  bit [7:0] comp_err_src[int];

  always @(negedge clk_core) begin
    if (fdi_tx_valid === 1'b1)
      for (int s = 0; s < 4; s++)
        if (fdi_tx_data[128*s +: 4] == 4'hB)
          comp_err_src[int'(fdi_tx_data[128*s + 24 +: 10])] = fdi_tx_data[128*s + 8 +: 8];
  end

  always @(negedge clk_core) begin
    fdi_rx_valid = 0;
    if (schedule.exists(cyc + 1)) begin
      if (fdi_rx_ready !== 1'b1)
        fail($sformatf("fdi_rx_ready low for the beat scheduled at edge %0d", cyc + 1));
      fdi_rx_valid = 1;
      fdi_rx_data  = schedule[cyc + 1];
      schedule.delete(cyc + 1);
    end
    if (fab_tx_valid === 1'b1)
      fab_tx_seen.push_back('{cyc, fab_tx_data});
  end

  task automatic schedule_beat(int at, beat_t b);
    if (at <= cyc + 1 || schedule.exists(at))
      fail($sformatf("beat for edge %0d cannot be scheduled at edge %0d", at, cyc));
    schedule[at] = b;
  endtask

  // ==========================================================================
  // Fabric (east): beat credits and beats sampled at chosen edges
  // ==========================================================================

  // A credit read after edge n is counted one cycle later, so it is spent on
  // a beat sampled at edge n+2 at the earliest.
  int    credits     = 0;
  bit    credit_seen = 0;
  beat_t fab_schedule[int];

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
      if (fab_schedule.exists(cyc + 1)) begin
        if (credits == 0)
          fail($sformatf("no beat credit for the fabric beat scheduled at edge %0d", cyc + 1));
        fab_rx_valid = 1;
        fab_rx_data  = fab_schedule[cyc + 1];
        fab_schedule.delete(cyc + 1);
        credits--;
      end
    end
  end

  task automatic schedule_stim(int x, stim_t st);
    if (!st.east)
      schedule_beat(x + st.offset, st.data);
    else if (x + st.offset <= cyc + 1 || fab_schedule.exists(x + st.offset))
      fail($sformatf("fabric beat for edge %0d cannot be scheduled at edge %0d", x + st.offset, cyc));
    else
      fab_schedule[x + st.offset] = st.data;
  endtask

  // ==========================================================================
  // Headers
  // ==========================================================================

  localparam bit [63:0] REGION0_ADDR = 64'h0000_0000_0123_4540;

  function automatic hdr_t read_request(bit [7:0] src, int tag);
    hdr_t h;
    h          = '0;
    h[3:0]     = OP_RD_SHARED;
    h[15:8]    = src;
    h[33:24]   = 10'(tag);
    h[127:64]  = REGION0_ADDR;
    return h;
  endfunction

  function automatic hdr_t writeback(int tag);
    hdr_t h;
    h          = '0;
    h[3:0]     = OP_WB_DIRTY;
    h[4]       = 1'b1;
    h[15:8]    = AGENT_NOWRITE;
    h[33:24]   = 10'(tag);
    h[127:64]  = REGION0_ADDR;
    return h;
  endfunction

  function automatic hdr_t malformed(int tag);
    hdr_t h;
    h          = '0;
    h[3:0]     = OP_RESERVED;
    h[15:8]    = AGENT_FULL;
    h[33:24]   = 10'(tag);
    h[127:64]  = REGION0_ADDR;
    return h;
  endfunction

  // A snoop of a tag above every tracker size: never recorded, and logged as
  // a fabric contract error
  function automatic hdr_t untracked_snoop(int tag);
    hdr_t h;
    h          = '0;
    h[3:0]     = OP_SNP_SHARED;
    h[15:8]    = HOME_NODE;
    h[23:16]   = AGENT_FULL;
    h[33:24]   = 10'(tag);
    h[37:34]   = 4'b0011;
    h[127:64]  = 64'h0000_0000_1234_5600;
    return h;
  endfunction

  function automatic beat_t single(hdr_t h);
    return {384'h0, h};
  endfunction

  // One event of a cause at an offset: a header beat, and a data beat for a
  // writeback. The offset is that of the edge at which the header is sampled.
  task automatic add_event(int cause, int offset, int tag, ref stim_t stims[$]);
    case (cause)
      SRC_RANGE:    stims.push_back('{offset, 0, single(read_request(AGENT_OUTSIDE, tag))});
      MALFORMED:    stims.push_back('{offset, 0, single(malformed(tag))});
      FABRIC_SNOOP: stims.push_back('{offset, 1, single(untracked_snoop(1000))});
      WB_NO_WRITE: begin
        stims.push_back('{offset, 0, single(writeback(tag))});
        stims.push_back('{offset + 1, 0, {16{32'hD0D0_0000 | 32'(tag)}}});
      end
      default: fail($sformatf("no header for cause %0d", cause));
    endcase
  endtask

  // Edges from the sampling of an event's header to the edge at which it acts
  function automatic int act_delay(int cause);
    return cause == FABRIC_SNOOP ? SNOOP_EDGE : EVENT_EDGE;
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================

  int  write_r;       // clk_core edges counted before R
  real write_r_time;  // time of R

  // The handshake from reg_req raised at a falling clk_reg edge
  task automatic handshake(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                           output bit [31:0] rdata);
    int waited;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = write ? wdata : 32'h0;
    reg_req   = 1;
    @(posedge clk_reg);
    write_r      = cyc;
    write_r_time = $realtime;
    waited       = 0;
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

  task automatic reg_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata);
    @(negedge clk_reg);
    handshake(write, addr, wdata, rdata);
  endtask

  task automatic reg_wr(input bit [15:0] addr, input bit [31:0] value);
    bit [31:0] unused;
    reg_access(1, addr, value, unused);
  endtask

  task automatic reg_rd(input bit [15:0] addr, output bit [31:0] value);
    reg_access(0, addr, 32'h0, value);
  endtask

  // A write whose write edge is known before it starts. The caller's beats
  // (offsets from the write edge, at least 12 edges before it) are scheduled
  // first; R is the next clk_reg edge but one, which is checked.
  task automatic timed_write(input bit [15:0] addr, input bit [31:0] value,
                             input stim_t stims[$], output int x);
    bit [31:0] unused;
    int        r;
    @(posedge clk_reg);
    r = cyc + 5;
    x = r + WRITE_EDGE;
    foreach (stims[i])
      schedule_stim(x, stims[i]);
    @(negedge clk_reg);
    handshake(1, addr, value, unused);
    if (write_r != r)
      fail($sformatf("the write to %h was sampled after edge %0d, expected after edge %0d", addr, write_r, r));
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
    int        waited;
    waited = 0;
    while (fdi_rx_ready !== 1'b1 && waited < 600) begin
      @(negedge clk_core);
      waited++;
    end
    if (fdi_rx_ready !== 1'b1)
      fail("fdi_rx_ready did not rise within 600 cycles of core reset");
    reg_wr(REG_LINK, LINK_OLD);
    commit(0, 0, {64'h0, HOME_ROW});
    commit(1, AGENT_FULL, PERM_FULL);
    commit(1, AGENT_NOWRITE, PERM_NOWRITE);
    commit(1, AGENT_NEW, PERM_FULL);
    wait_table_free(0);
    wait_table_free(1);
    reg_rd(REG_STATUS, status);
    if (status[3])
      fail("a table commit was refused");
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The beat that reached fab_tx with this tag in slot 0: a beat sampled at
  // edge n is on fab_tx at edge n+7, read just after edge n+6
  task automatic find_output(int tag, int sampled, output beat_t got);
    got = 'x;
    foreach (fab_tx_seen[i]) begin
      if (fab_tx_seen[i].data[33:24] == 10'(tag) && fab_tx_seen[i].data[3:0] != 4'h0) begin
        got = fab_tx_seen[i].data;
        if (fab_tx_seen[i].edge_seen != sampled + 6)
          fail($sformatf("header of tag %0d sampled at edge %0d read on fab_tx just after edge %0d, not %0d",
                         tag, sampled, fab_tx_seen[i].edge_seen, sampled + 6));
        return;
      end
    end
    fail($sformatf("header of tag %0d sampled at edge %0d never reached fab_tx", tag, sampled));
  endtask

  task automatic expect_bit(bit [15:0] addr, int bit_index, bit want, string what);
    bit [31:0] value;
    reg_rd(addr, value);
    if (value[bit_index] !== want)
      fail($sformatf("%s: register %h reads %h, bit %0d expected %0d", what, addr, value, bit_index, want));
    else
      pass($sformatf("%s: bit %0d reads %0d", what, bit_index, want));
  endtask

  task automatic expect_value(bit [15:0] addr, bit [31:0] want, string what);
    bit [31:0] value;
    reg_rd(addr, value);
    if (value !== want)
      fail($sformatf("%s: register %h reads %0d, expected %0d", what, addr, value, want));
    else
      pass($sformatf("%s: reads %0d", what, want));
  endtask

  task automatic quiet_value(bit [15:0] addr, bit [31:0] want, string what);
    bit [31:0] value;
    reg_rd(addr, value);
    if (value !== want)
      fail($sformatf("%s: register %h reads %0d, expected %0d", what, addr, value, want));
  endtask

  // ==========================================================================
  // E12: LINK write timing
  // ==========================================================================

  // A header from AGENT_NEW, inside the new range only, is sampled at every
  // edge from 12 before the write edge to 4 after it. A widening write must
  // let pass exactly the headers sampled at the write edge and later, a
  // narrowing write must deny exactly those.
  task automatic link_case(bit widen);
    stim_t     stims[$];
    int        x, first_new, last_old;
    beat_t     got;
    bit        denied;
    string     what;
    what = widen ? "widening" : "narrowing";
    fab_tx_seen.delete();
    comp_err_src.delete();
    for (int o = -12; o <= 4; o++)
      stims.push_back('{o, 0, single(read_request(AGENT_NEW, 512 + (o + 12)))});
    timed_write(REG_LINK, widen ? LINK_NEW : LINK_OLD, stims, x);
    cycles(20);
    first_new = 99;
    last_old  = -99;
    for (int o = -12; o <= 4; o++) begin
      find_output(512 + (o + 12), x + o, got);
      denied = got[5];
      if (denied == widen) begin
        if (o > last_old)
          last_old = o;
      end else if (o < first_new)
        first_new = o;
      if (denied !== (widen ? (o < 0) : (o >= 0)))
        fail($sformatf("LINK %s: header sampled at write edge %0d %s, expected %s", what, o,
                       denied ? "denied" : "passed", (widen ? (o < 0) : (o >= 0)) ? "denied" : "passed"));
    end
    // CPL_SRC reaches the completions of headers sampled from X-2
    if (widen) begin
      int cpl_first;
      cpl_first = 99;
      for (int o = -12; o < 0; o++) begin
        if (!comp_err_src.exists(512 + (o + 12)))
          fail($sformatf("no COMP_ERR on fdi_tx for the header denied at X%s", signed_text(o)));
        else if (comp_err_src[512 + (o + 12)] != (o >= -2 ? LINK_NEW[31:24] : LINK_OLD[31:24]))
          fail($sformatf("COMP_ERR of the header sampled at X%s has src %h", signed_text(o),
                         comp_err_src[512 + (o + 12)]));
        else if (comp_err_src[512 + (o + 12)] == LINK_NEW[31:24] && o < cpl_first)
          cpl_first = o;
      end
      if (cpl_first == -2)
        pass("LINK widening: the new CPL_SRC in the completions of headers sampled from X-2, the old before");
    end
    if (first_new == 0 && last_old == -1)
      pass($sformatf("LINK %s: new value from the header sampled at clk_core edge %0d after R (%.1f clk_core periods), old before it",
                     what, WRITE_EDGE, (edge_time[x] - write_r_time) / period_ns));
    else
      fail($sformatf("LINK %s: new value from X%s, old until X%s (stated: from X+0, old until X-1)",
                     what, signed_text(first_new), signed_text(last_old)));
    // General bound: later than R + Treg + 3 Tcore, at most R + Treg + 5 Tcore,
    // and before reg_ack rises
    if (!(edge_time[x] - write_r_time > 8.0 * period_ns && edge_time[x] - write_r_time <= 10.0 * period_ns))
      fail($sformatf("LINK %s: write edge %.2f clk_core periods after R, outside the bound", what,
                     (edge_time[x] - write_r_time) / period_ns));
    else if (!(edge_time[x] < ack_rise_time))
      fail($sformatf("LINK %s: write edge not before reg_ack rose", what));
    else
      pass($sformatf("LINK %s: write edge within R + Treg + 3 to 5 Tcore and %.1f clk_core periods before reg_ack rose",
                     what, (ack_rise_time - edge_time[x]) / period_ns));
  endtask

  // ==========================================================================
  // E7: IRQ_STATUS write of 1 in the cycle of an event
  // ==========================================================================

  // One event of the cause, sampled at write edge + offset; the bit must stay
  // set when the event acts at the write edge or later (offset >= -5, or -3
  // for an outbound snoop)
  task automatic irq_clear_case(int cause, int offset);
    int        x, act;
    bit [31:0] value;
    bit        want;
    stim_t     stims[$];
    reg_wr(REG_IRQ_STATUS, 32'(1) << cause);
    reg_rd(REG_IRQ_STATUS, value);
    if (value[cause])
      fail($sformatf("IRQ_STATUS bit %0d did not clear before the case", cause));
    add_event(cause, offset, 700 + offset, stims);
    timed_write(REG_IRQ_STATUS, 32'(1) << cause, stims, x);
    cycles(4);
    act  = offset + act_delay(cause);
    want = act >= 0;
    expect_bit(REG_IRQ_STATUS, cause,  want,
               $sformatf("IRQ_STATUS bit %0d, W1C at edge X, event of a header sampled at X%s on %s (acts at X%s%s)",
                         cause, signed_text(offset), cause == FABRIC_SNOOP ? "fab_rx" : "fdi_rx",
                         signed_text(act), same_text(act == 0)));
  endtask

  // ==========================================================================
  // E7: counter clear in the cycle of an event
  // ==========================================================================

  // Three beats of four SRC_RANGE requests at offsets o-2, o-1 and o: twelve
  // events, and two log entries dropped in the third beat's cycle. A clear
  // of COUNT[1] keeps the events that act at X+1 or later; a clear of
  // LOG_DROP[1] keeps the third beat's two drops when they act there.
  task automatic counter_clear_case(bit drop_reg, int offset);
    int        x;
    stim_t     stims[$];
    int        kept;
    bit [15:0] count_addr, drop_addr;
    count_addr = REG_COUNT + 16'(4 * SRC_RANGE);
    drop_addr  = REG_LOG_DROP + 16'(4 * SRC_RANGE);
    reg_wr(count_addr, 0);
    reg_wr(drop_addr, 0);
    quiet_value(count_addr, 0, "COUNT[1] before the case");
    quiet_value(drop_addr, 0, "LOG_DROP[1] before the case");
    kept = 0;
    for (int b = 0; b < 3; b++) begin
      int o;
      o = offset - 2 + b;
      stims.push_back('{o, 0, {read_request(AGENT_OUTSIDE, 800 + 4 * b + 3), read_request(AGENT_OUTSIDE, 800 + 4 * b + 2),
                               read_request(AGENT_OUTSIDE, 800 + 4 * b + 1), read_request(AGENT_OUTSIDE, 800 + 4 * b)}});
      if (o + EVENT_EDGE >= CLEAR_DELAY)
        kept += 4;
    end
    timed_write(drop_reg ? drop_addr : count_addr, 32'h0, stims, x);
    cycles(4);
    if (drop_reg) begin
      expect_value(drop_addr, offset + EVENT_EDGE >= CLEAR_DELAY ? 2 : 0,
                   $sformatf("LOG_DROP[1] cleared at X+1, two drops of a header beat sampled at X%s (act at X%s%s)",
                             signed_text(offset), signed_text(offset + EVENT_EDGE),
                             same_text(offset + EVENT_EDGE == CLEAR_DELAY)));
      quiet_value(count_addr, 12, "COUNT[1] beside a LOG_DROP[1] clear");
    end else begin
      expect_value(count_addr, kept,
                   $sformatf("COUNT[1] cleared at X+1, beats of four events sampled at X%s to X%s (last acts at X%s%s)",
                             signed_text(offset - 2), signed_text(offset), signed_text(offset + EVENT_EDGE),
                             same_text(offset + EVENT_EDGE == CLEAR_DELAY)));
      quiet_value(drop_addr, 2, "LOG_DROP[1] beside a COUNT[1] clear");
    end
  endtask

  // One turned writeback (ECO design and later) against a clear of COUNT[11]
  task automatic count11_clear_case(int offset);
    int        x;
    stim_t     stims[$];
    bit [15:0] count_addr;
    count_addr = REG_COUNT + 16'(4 * WB_NO_WRITE);
    reg_wr(count_addr, 0);
    quiet_value(count_addr, 0, "COUNT[11] before the case");
    add_event(WB_NO_WRITE, offset, 900 + offset, stims);
    timed_write(count_addr, 32'h0, stims, x);
    cycles(4);
    expect_value(count_addr, offset + EVENT_EDGE >= CLEAR_DELAY ? 1 : 0,
                 $sformatf("COUNT[11] cleared at X+1, turned writeback sampled at X%s (acts at X%s%s)",
                           signed_text(offset), signed_text(offset + EVENT_EDGE),
                           same_text(offset + EVENT_EDGE == CLEAR_DELAY)));
  endtask

  // ==========================================================================
  // E12: reg_irq latency
  // ==========================================================================

  // An event alone, sampled at one of the five clk_core edges of a clk_reg
  // period; reg_irq must rise more than Tcore + Treg and at most
  // Tcore + 2 Treg after the edge at which the event acts. The W1C write then
  // lowers it in the same bound after its write edge, and no later than
  // reg_ack rises (one clk_reg period before it with these clocks).
  task automatic irq_latency_case(int phase);
    int        n, x;
    real       rise, fall, act;
    int        waited;
    stim_t     stims[$];
    reg_wr(REG_IRQ_STATUS, 32'hFFFF_FFFE);
    cycles(12);
    if (reg_irq !== 1'b0)
      fail("reg_irq high before the latency case");
    @(posedge clk_reg);
    n = cyc + 2 + phase;
    schedule_beat(n, single(read_request(AGENT_OUTSIDE, 600 + phase)));
    waited = 0;
    while (reg_irq !== 1'b1 && waited < 60) begin
      @(negedge clk_core);
      waited++;
    end
    if (reg_irq !== 1'b1) begin
      fail($sformatf("reg_irq did not rise for the event sampled at edge %0d", n));
      return;
    end
    rise = irq_rise_time;
    act  = edge_time[n + EVENT_EDGE];
    if (rise - act > period_ns * 1.0 + 5.0 * period_ns && rise - act <= period_ns * 1.0 + 10.0 * period_ns + 0.001)
      pass($sformatf("reg_irq rose %.1f clk_core periods after the event acted (%.1f after its header was sampled; bound Tcore + 2 Treg)",
                     (rise - act) / period_ns, (rise - edge_time[n]) / period_ns));
    else
      fail($sformatf("reg_irq rose %.1f clk_core periods after the event acted, outside Tcore + Treg to Tcore + 2 Treg",
                     (rise - act) / period_ns));
    cycles(3);
    timed_write(REG_IRQ_STATUS, 32'(1) << SRC_RANGE, stims, x);
    if (reg_irq !== 1'b0) begin
      fail("reg_irq still high after the W1C write was acknowledged");
      return;
    end
    fall = irq_fall_time;
    if (!(fall - edge_time[x] > 6.0 * period_ns && fall - edge_time[x] <= 11.0 * period_ns + 0.001))
      fail($sformatf("reg_irq fell %.1f clk_core periods after the write edge, outside Tcore + Treg to Tcore + 2 Treg",
                     (fall - edge_time[x]) / period_ns));
    else if (!(fall < ack_rise_time))
      fail("reg_irq fell no earlier than reg_ack rose");
    else if (!near(fall, write_r_time + 15.0 * period_ns) || !near(ack_rise_time - fall, 5.0 * period_ns))
      fail($sformatf("reg_irq fell %.1f clk_core periods after R and %.1f before reg_ack rose, expected 15 and 5",
                     (fall - write_r_time) / period_ns, (ack_rise_time - fall) / period_ns));
    else
      pass($sformatf("reg_irq fell %.1f clk_core periods after the write edge, at the third clk_reg edge after R, one clk_reg period before reg_ack rose",
                     (fall - edge_time[x]) / period_ns));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    bit [31:0] value;
    bit        has_bit11;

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

    // Level, through the register map: bit 11 of IRQ_ENABLE reads back 1
    // only where cause 11 exists (ECO design and later)
    reg_wr(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_rd(REG_IRQ_ENABLE, value);
    if (value == 32'h0000_0FFE)
      has_bit11 = 1;
    else if (value == 32'h0000_07FE)
      has_bit11 = 0;
    else begin
      fail($sformatf("IRQ_ENABLE reads %h after a write of ones", value));
      has_bit11 = 0;
    end
    pass($sformatf("IRQ_ENABLE reads %h after a write of ones: cause 11 %s", value,
                   has_bit11 ? level_text(1) : level_text(0)));
    reg_wr(REG_IRQ_ENABLE, 32'h0);

    // E12: LINK, widened then narrowed
    link_case(1);
    link_case(0);

    // E7: IRQ_STATUS W1C against an event of its cause
    for (int o = SWEEP_FIRST; o <= SWEEP_LAST; o++)
      irq_clear_case(SRC_RANGE, o);
    for (int o = SWEEP_FIRST; o <= SWEEP_LAST; o++)
      irq_clear_case(MALFORMED, o);
    for (int o = SWEEP_FIRST; o <= SWEEP_LAST; o++)
      irq_clear_case(FABRIC_SNOOP, o);
    if (has_bit11)
      for (int o = SWEEP_FIRST; o <= SWEEP_LAST; o++)
        irq_clear_case(WB_NO_WRITE, o);

    // E7: counter clears against events of their cause
    for (int o = SWEEP_FIRST; o <= SWEEP_LAST; o++)
      counter_clear_case(0, o);
    for (int o = SWEEP_FIRST; o <= SWEEP_LAST; o++)
      counter_clear_case(1, o);
    if (has_bit11)
      for (int o = SWEEP_FIRST; o <= SWEEP_LAST; o++)
        count11_clear_case(o);

    // E12: reg_irq latency at each clk_core phase of the clk_reg period
    reg_wr(REG_IRQ_ENABLE, 32'(1) << SRC_RANGE);
    for (int phase = 0; phase < 5; phase++)
      irq_latency_case(phase);

    finish_bench();
  end

endmodule
