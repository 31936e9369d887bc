// ============================================================================
// cfw_tb.sv : self-checking top-level testbench of the firewall
// ============================================================================

`timescale 1ns/1ps

`ifndef CFW_TB_TAGS
`define CFW_TB_TAGS 384
`endif

module cfw_tb;

  import cfw_ref_pkg::*;
  import cfw_stim_pkg::*;

  localparam int TAGS        = `CFW_TB_TAGS;
  localparam int SCAN_CHAINS = 16;
  localparam int ACK_BOUND   = 16;

  // ==========================================================================
  // Ports of the design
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

`ifdef CFW_TB_WRAPPER
  `CFW_TB_WRAPPER dut (
`else
  cfw dut (
`endif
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
  // Bench state
  // ==========================================================================

  localparam string TESTS[12] = '{"workload", "latency", "random", "review1", "review2", "review3",
                                  "review4", "reset_core", "reset_reg", "tables", "tags", "commit_wait"};
  bit            go = 0;
  bit            known = 0;

  cfw_model      model;
  cfw_rng        rng;
  cfw_policy_set pol;
  cfw_headers    hf;
  cfw_adapter    adapter;
  cfw_fabric     fabric;

  string         test_name;
  int            seed = 0;
  real           period_ns = 0.0;
  real           reg_period_ns = 0.0;
  real           reg_phase_ns = 0.0;
  int            bench_errors = 0;
  int            cases = 0;
  bit            bench_on = 0;
  longint        edge_cnt = 0;
  real           last_core_edge_time = 0.0;
  longint        reg_pos_cyc = 0;
  real           reg_pos_time = 0.0;
  bit            core_rst_seen = 0;
  bit            reg_rst_active = 0;
  real           reg_rst_fall_time = 0.0;
  real           reg_rst_rise_time = 0.0;
  bit            reg_abort = 0;
  bit            reg_in_flight = 0;
  bit            reg_cur_write = 0;
  bit [15:0]     reg_cur_addr = '0;
  int            last_ack_wait = 0;
  bit            prev_ack = 0;
  bit            req_at_pos = 0;
  bit            ack_check_off = 0;
  longint        rst_core_rise_cyc = 0;
  bit            fabric_garbage = 0;
  bit            credit_seen = 0;

  // fab_tx and fdi_tx by sample cycle, for the directed cases
  beat_t         ftx_by_m[longint];
  bit            ftx_v_by_m[longint];

  // figures
  bit            window_on = 0;
  longint        w_cycles = 0;
  longint        w_ftx_beats = 0;
  longint        w_dtx_beats = 0;
  longint        w_frx_beats = 0;
  longint        w_start_headers = 0;
  longint        w_start_hbeats = 0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    rng           = new(64'(seed) * 64'd1_000_003 + 64'(test_name.len()) * 64'd7919 + str_hash(test_name));
    reg_period_ns = 5.0 * period_ns * (1.0 + 0.0011 * real'(rng.below(7)));
    reg_phase_ns  = 0.2 + 0.6 * real'(rng.below(100)) / 100.0;
    clk_core      = 0;
    clk_reg       = 0;
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(reg_phase_ns);
        forever #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
      end
    join_none
  end

  function automatic bit [63:0] str_hash(string s);
    bit [63:0] h;
    h = 64'hcbf2_9ce4_8422_2325;
    for (int i = 0; i < s.len(); i++)
      h = (h ^ 64'(s[i])) * 64'h0000_0100_0000_01b3;
    return h;
  endfunction

  always @(posedge clk_core) begin
    edge_cnt            = edge_cnt + 1;
    last_core_edge_time = $realtime;
  end

  // the request as the design samples it; the bench drives it at negedges
  always @(posedge clk_reg) begin
    reg_pos_cyc  = edge_cnt;
    reg_pos_time = $realtime;
    req_at_pos   = (reg_req === 1'b1);
  end

  // core edges strictly before now
  function automatic longint edges_before_now();
    if (last_core_edge_time == $realtime)
      return edge_cnt - 1;
    return edge_cnt;
  endfunction

  // ==========================================================================
  // Errors
  // ==========================================================================

  function automatic void err(string msg);
    bench_errors++;
    $error("cycle %0d: %s", edge_cnt, msg);
  endfunction

  function automatic void note(string msg);
    cases++;
    $display("CASE %s", msg);
  endfunction

  // ==========================================================================
  // Core cycle: model, fabric and adapter
  // ==========================================================================

  always @(negedge clk_core) begin
    if (bench_on)
      core_cycle();
  end

  function automatic void core_cycle();
    bit    v;
    beat_t d;
    longint e;
    e = edge_cnt;

    model.core_edge(e, fdi_rx_valid, fdi_rx_data, fab_rx_valid, fab_rx_data,
                    fdi_rx_ready, fab_tx_valid, fab_tx_data, fdi_tx_valid, fdi_tx_data, fab_rx_credit);

    // outputs kept for directed cases
    ftx_v_by_m[e - IN_OBS] = fab_tx_valid;
    ftx_by_m[e - IN_OBS]   = fab_tx_data;
    if (ftx_by_m.exists(e - 4000)) begin
      ftx_by_m.delete(e - 4000);
      ftx_v_by_m.delete(e - 4000);
    end

    // figures
    if (window_on) begin
      w_cycles++;
      if (fab_tx_valid === 1'b1)
        w_ftx_beats++;
      if (fdi_tx_valid === 1'b1)
        w_dtx_beats++;
      if (fab_rx_valid === 1'b1)
        w_frx_beats++;
    end

    // fabric: a credit read now is there at the next edge and is spent from
    // the edge after it
    if (rst_core_n !== 1'b1) begin
      fabric.credits = 0;
      credit_seen    = 0;
    end
    else begin
      if (credit_seen)
        fabric.take_credit();
      credit_seen = (fab_rx_credit === 1'b1);
    end
    if (rst_core_n !== 1'b1) begin
      fabric.owe = 0;
      fab_rx_valid = fabric_garbage ? rng.chance(60) : 1'b0;
      fab_rx_data  = rng.beat();
    end
    else begin
      if (fabric.owe > 0 && fabric.credits < 1)
        err("bench fabric: a data beat is owed without a credit");
      fabric.drive(e, v, d);
      if (fabric.violations != 0)
        err("bench fabric: beat sent without a credit");
      fab_rx_valid = v;
      fab_rx_data  = d;
    end

    // adapter
    hf.retire(e, fabric.tag_busy);
    adapter.drive(e, fdi_rx_ready === 1'b1, v, d);
    fdi_rx_valid = v;
    fdi_rx_data  = d;

    scan_in = rng.next();
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================

  always @(negedge clk_reg) begin
    if (bench_on)
      reg_monitor();
  end

  // reg_ack, reg_rdata and reg_irq fall as soon as rst_reg_n asserts; a
  // sample at that very instant may see them either way, so it is skipped
  function automatic void reg_monitor();
    bit in_rst;
    if ($isunknown(reg_ack) || $isunknown(reg_irq))
      err("reg_ack or reg_irq unknown");
    if (reg_rst_active && $realtime == reg_rst_fall_time)
      return;
    in_rst = reg_rst_active;
    if (in_rst) begin
      if (reg_ack !== 1'b0 || reg_rdata !== 32'h0 || reg_irq !== 1'b0)
        err($sformatf("register port active during register reset: ack %b rdata %h irq %b",
                      reg_ack, reg_rdata, reg_irq));
    end
    else if (!ack_check_off) begin
      if (reg_ack === 1'b1 && !prev_ack) begin
        if (!req_at_pos)
          err("reg_ack rose without a request");
        if (rst_core_n !== 1'b1 || (core_rst_seen && reg_pos_cyc < rst_core_rise_cyc + 2))
          err("reg_ack rose during core reset");
      end
      if (reg_ack === 1'b0 && reg_rdata !== 32'h0)
        err($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      if (reg_ack === 1'b1 && reg_cur_write && reg_rdata !== 32'h0)
        err($sformatf("reg_rdata %h acknowledging a write", reg_rdata));
      if (reg_ack === 1'b0 && prev_ack && req_at_pos)
        err("reg_ack fell before reg_req");
    end
    if (!in_rst && reg_pos_time > reg_rst_rise_time + 8.0 * reg_period_ns)
      model.irq_obs(reg_pos_cyc, reg_irq === 1'b1);
    prev_ack = (reg_ack === 1'b1);
  endfunction

  // register accesses are served by one process, so their code exists once
  cfw_reg_job reg_jobs[$];

  initial begin
    cfw_reg_job job;
    forever begin
      @(negedge clk_reg);
      if (reg_jobs.size() > 0 && !reg_rst_active) begin
        job = reg_jobs.pop_front();
        reg_serve(job);
      end
    end
  end

  task automatic reg_serve(cfw_reg_job job);
    longint req_cyc, ack_cyc;
    int     waited;
    bit     wr;
    bit [15:0] addr;
    wr            = job.write;
    addr          = job.addr;
    reg_abort     = 0;
    reg_write     = wr;
    reg_addr      = addr;
    reg_wdata     = wr ? job.wdata : 32'(rng.next());
    reg_req       = 1;
    reg_in_flight = 1;
    reg_cur_write = wr;
    reg_cur_addr  = addr;
    req_cyc       = edges_before_now();
    model.reg_begin(wr, addr, job.wdata, req_cyc);
    waited        = 0;
    forever begin
      @(negedge clk_reg);
      if (reg_abort) begin
        reg_req       = 0;
        reg_in_flight = 0;
        if (wr)
          model.reg_abandon(addr);
        job.done = 1;
        return;
      end
      if (reg_ack === 1'b1)
        break;
      if (rst_core_n === 1'b1 && !(core_rst_seen && edge_cnt < rst_core_rise_cyc + 12))
        waited++;
      if (waited == ACK_BOUND)
        err($sformatf("no reg_ack within %0d clk_reg cycles for %s of %h", ACK_BOUND,
                      wr ? "a write" : "a read", addr));
    end
    ack_cyc       = reg_pos_cyc;
    if (last_core_edge_time + period_ns == reg_pos_time)
      ack_cyc = reg_pos_cyc + 1;
    last_ack_wait = waited;
    job.rdata     = reg_rdata;

    // the request may stay high a while after the acknowledge
    repeat (rng.below(3)) begin
      @(negedge clk_reg);
      if (reg_abort)
        break;
      if (reg_ack !== 1'b1)
        err("reg_ack fell while reg_req was high");
      if (!wr && reg_rdata !== job.rdata)
        err($sformatf("reg_rdata changed from %h to %h while reg_ack was high", job.rdata, reg_rdata));
    end
    reg_req       = 0;
    if (wr)
      model.reg_write(addr, job.wdata, req_cyc, ack_cyc);
    else
      model.reg_read(addr, job.rdata, req_cyc, ack_cyc);
    job.done = 1;
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (reg_abort || reg_ack === 1'b0)
        break;
      waited++;
      if (waited == ACK_BOUND)
        err($sformatf("reg_ack still high %0d clk_reg cycles after reg_req fell", ACK_BOUND));
    end
    reg_in_flight = 0;
    job.idle      = 1;
  endtask

  // one access; returns once the port is free again
  task automatic reg_rw(input bit wr, input bit [15:0] addr, input bit [31:0] wdata,
                        output bit [31:0] rdata);
    cfw_reg_job job;
    job       = new;
    job.write = wr;
    job.addr  = addr;
    job.wdata = wdata;
    reg_jobs.push_back(job);
    while (!job.idle && !(job.done && reg_abort))
      @(negedge clk_reg);
    rdata = job.rdata;
  endtask

  task automatic wr(input bit [15:0] addr, input bit [31:0] v);
    bit [31:0] x;
    reg_rw(1, addr, v, x);
  endtask

  task automatic rd(input bit [15:0] addr, output bit [31:0] v);
    reg_rw(0, addr, 32'h0, v);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_assert();
    #(period_ns * 0.05 + period_ns * 0.9 * real'(rng.below(100)) / 100.0);
    rst_core_n    = 0;
    core_rst_seen = 1;
    model.core_reset_assert(edge_cnt, clk_core === 1'b1);
    fabric.reset();
    adapter.flush();
    adapter.mode = 0;
    fabric.mode  = 0;
  endtask

  task automatic core_reset_release();
    #(period_ns * 0.05 + period_ns * 0.9 * real'(rng.below(100)) / 100.0);
    rst_core_n        = 1;
    rst_core_rise_cyc = edge_cnt + 1;
    model.core_reset_release(edge_cnt);
  endtask

  task automatic reg_reset_assert();
    #(reg_period_ns * 0.05 + reg_period_ns * 0.9 * real'(rng.below(100)) / 100.0);
    rst_reg_n         = 0;
    reg_rst_active    = 1;
    reg_rst_fall_time = $realtime;
    reg_abort         = reg_in_flight;
    reg_req           = 0;
  endtask

  task automatic reg_reset_release();
    #(reg_period_ns * 0.05 + reg_period_ns * 0.9 * real'(rng.below(100)) / 100.0);
    rst_reg_n         = 1;
    reg_rst_active    = 0;
    reg_rst_rise_time = $realtime;
    prev_ack          = 0;
  endtask

  // In test mode a reset port acts on its domain directly, so it is
  // released a quarter period after a falling edge, as a tester drives it,
  // and never on a rising edge.
  task automatic core_reset_release_direct();
    @(negedge clk_core);
    #(period_ns * 0.25);
    rst_core_n        = 1;
    rst_core_rise_cyc = edge_cnt + 1;
    model.core_reset_release(edge_cnt);
  endtask

  task automatic reg_reset_release_direct();
    @(negedge clk_reg);
    #(reg_period_ns * 0.25);
    rst_reg_n         = 1;
    reg_rst_active    = 0;
    reg_rst_rise_time = $realtime;
    prev_ack          = 0;
  endtask

  task automatic cycles(int n);
    repeat (n)
      @(negedge clk_core);
  endtask

  task automatic wait_ready();
    int n;
    n = 0;
    while (fdi_rx_ready !== 1'b1 && n < 600) begin
      @(negedge clk_core);
      n++;
    end
    if (fdi_rx_ready !== 1'b1)
      err("fdi_rx_ready never rose after core reset");
  endtask

  task automatic start_up();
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
    #(period_ns * 0.1);
    rst_core_n        = 0;
    rst_reg_n         = 0;
    reg_rst_active    = 1;
    reg_rst_fall_time = $realtime;
    core_rst_seen     = 1;
    model.core_reset_assert(edge_cnt, 0);
    bench_on = 1;
    cycles(12);
    reg_reset_release();
    cycles(4);
    core_reset_release();
  endtask

  // ==========================================================================
  // Policy loading
  // ==========================================================================

  task automatic wait_not_busy(int table_sel);
    bit [31:0] v;
    for (int i = 0; i < 40; i++) begin
      rd(REG_STATUS, v);
      if (!v[1 + table_sel])
        return;
    end
    err($sformatf("table %0d commit still busy after 40 STATUS reads", table_sel));
  endtask

  task automatic commit_home(int row, bit [63:0] value, bit check_busy);
    wr(REG_TABLE_DATA0, value[31:0]);
    wr(REG_TABLE_DATA0 + 4, value[63:32]);
    if (check_busy)
      wait_not_busy(0);
    wr(REG_TABLE_CMD, {23'h0, 1'b0, 8'(row)});
  endtask

  task automatic commit_perm(int row, bit [127:0] value, bit check_busy);
    wr(REG_TABLE_DATA0, value[31:0]);
    wr(REG_TABLE_DATA0 + 4, value[63:32]);
    wr(REG_TABLE_DATA0 + 8, value[95:64]);
    wr(REG_TABLE_DATA0 + 12, value[127:96]);
    if (check_busy)
      wait_not_busy(1);
    wr(REG_TABLE_CMD, {23'h0, 1'b1, 8'(row)});
  endtask

  task automatic load_policy(bit check_busy);
    wait_ready();
    cycles(4);
    wr(REG_LINK, pol.link);
    wr(REG_IRQ_ENABLE, 32'h0000_07FE);
    for (int r = 0; r < 4; r++)
      commit_home(r, pol.home_row(r), check_busy);
    for (int a = 0; a < 4; a++)
      commit_perm(32'(pol.src_lo) + a, pol.agent_perm[a], check_busy);
  endtask

  // ==========================================================================
  // Traffic control
  // ==========================================================================

  task automatic wait_scripts();
    int n;
    n = 0;
    while ((adapter.script.size() > 0 || adapter.owe > 0 || fabric.script.size() > 0 || fabric.owe > 0)
           && n < 5000) begin
      @(negedge clk_core);
      n++;
    end
    if (n >= 5000)
      err($sformatf("bench: traffic scripts not drained (adapter %0d owe %0d, fabric %0d owe %0d credits %0d)",
                    adapter.script.size(), adapter.owe, fabric.script.size(), fabric.owe, fabric.credits));
  endtask

  task automatic quiet(int n);
    adapter.mode = 0;
    fabric.mode  = 0;
    wait_scripts();
    cycles(n);
  endtask

  // fabric snoops that the adapter can answer: one per bank per beat
  task automatic open_snoops(int n, ref cfw_snoop got[$]);
    got.delete();
    while (got.size() < n) begin
      beat_t b;
      int    k;
      b = '0;
      k = 0;
      for (int bank = 0; bank < fabric.banks && got.size() + k < n; bank++) begin
        int t;
        t = fabric.free_tag(bank);
        if (t < 0)
          continue;
        b[128*k +: 128] = fabric.snoop(t, edge_cnt);
        got.push_back(hf.open[hf.open.size() - 1]);
        k++;
      end
      fabric.push(b, 0);
      wait_scripts();
    end
    foreach (got[i])
      got[i].sent = edge_cnt;
    cycles(OUT_LATENCY + 4);
  endtask

  function automatic hdr_t user_hdr(bit [3:0] op, int agent, int region);
    return hf.user(0, op, op_has_data(op), agent, region);
  endfunction

  function automatic int local_region_allowing(int agent, int pbit);
    foreach (pol.local_regions[i])
      if (pol.allowed(agent, pol.local_regions[i], pbit))
        return pol.local_regions[i];
    return pol.local_regions[0];
  endfunction

  // a response that answers s, marked as its answer
  function automatic hdr_t answer(cfw_snoop s, gen_kind_t k, bit dp);
    hdr_t h;
    h     = hf.response_to(s, k);
    h[4]  = dp;
    s.answered    = 1;
    s.answered_at = edge_cnt;
    s.answer      = h;
    return h;
  endfunction

  // ==========================================================================
  // End of a run: counters, log and drain
  // ==========================================================================

  task automatic end_checks(int nrows);
    longint    count[11];
    longint    drop[11];
    bit [31:0] v, log_status;
    bit [63:0] rows[$];
    int        written;

    quiet(80);
    model.drain_queue();
    for (int c = 0; c < 11; c++) begin
      count[c] = 0;
      drop[c]  = 0;
    end
    for (int c = 1; c <= 10; c++) begin
      rd(REG_COUNT + 16'(4 * c), v);
      count[c] = v;
    end
    for (int c = 1; c <= 9; c++)
      if (count[c] != 0) begin
        rd(REG_LOG_DROP + 16'(4 * c), v);
        drop[c] = v;
      end
    rd(REG_LOG_STATUS, log_status);
    rd(REG_IRQ_STATUS, v);
    written = log_status[8] ? 256 : log_status[7:0];
    if (nrows > written)
      nrows = written;
    for (int i = 1; i <= nrows; i++) begin
      bit [31:0] lo, hi;
      wr(REG_LOG_INDEX, 32'((log_status[7:0] - i) & 8'hFF));
      rd(REG_LOG_DATA_LO, lo);
      rd(REG_LOG_DATA_HI, hi);
      rows.push_back({hi, lo});
    end
    model.check_log_rows(rows);
    model.check_final(count, drop, log_status);
    cycles(READ_DEFER + 40);
    $display("SUMMARY counts:");
    for (int c = 1; c <= 10; c++)
      $display("  %s count %0d drop %0d", cause_name(c), count[c], drop[c]);
    $display("SUMMARY inbound beats %0d (headers %0d in %0d header beats), outbound beats %0d (%0d created, %0d headers merged), credits withheld %0d, completions lost %0d, log rows read %0d",
             model.stat_in_beats, model.stat_headers, model.stat_header_beats, model.stat_out_beats,
             model.stat_created_beats, model.stat_merged, model.stat_withheld, model.stat_lost, rows.size());
    $display("SUMMARY tracker offset candidates:%s", model.k_alive_str());
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  `include "cfw_tb_tests.svh"

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int limit_ns;
    bench_errors = 0;
    cases        = 0;
    bench_on     = 0;
    edge_cnt     = 0;
    window_on    = 0;
    core_rst_seen  = 0;
    reg_rst_active = 0;
    reg_rst_rise_time = -100.0;
    reg_rst_fall_time = 1.0e12;
    reg_abort      = 0;
    reg_in_flight  = 0;
    prev_ack       = 0;
    req_at_pos     = 0;
    ack_check_off  = 0;
    fabric_garbage = 0;
    rst_core_rise_cyc = 0;
    go             = 0;
    #0;
    model   = new(TAGS);
    pol     = new;
    pol.build(rng);
    hf      = new(rng, pol, TAGS);
    adapter = new(rng, hf);
    fabric  = new(rng, hf, TAGS);
    adapter.set_weights_legal();
    if (!$value$plusargs("verbose=%d", model.verbose))
      model.verbose = 0;
    $display("BENCH test %s seed %0d period %0.3f ns, clk_reg %0.4f ns phase %0.2f ns, TRACKER_TAGS %0d",
             test_name, seed, period_ns, reg_period_ns, reg_phase_ns, TAGS);

    limit_ns = 200000;
    fork
      begin
        #(real'(limit_ns) * period_ns);
        err("watchdog: the run did not finish");
        finish_bench();
      end
    join_none

    start_up();
    known = 0;
    foreach (TESTS[i])
      if (TESTS[i] == test_name)
        known = 1;
    if (!known) begin
      err($sformatf("unknown test %s", test_name));
      finish_bench();
    end
    go = 1;
  end


  // each run is its own process, so that no single function holds them all
  initial begin wait (go); if (test_name == "workload")   begin test_workload();   finish_bench(); end end
  initial begin wait (go); if (test_name == "latency")    begin test_latency();    finish_bench(); end end
  initial begin wait (go); if (test_name == "random")     begin test_random();     finish_bench(); end end
  initial begin wait (go); if (test_name == "review1")    begin test_review1();    finish_bench(); end end
  initial begin wait (go); if (test_name == "review2")    begin test_review2();    finish_bench(); end end
  initial begin wait (go); if (test_name == "review3")    begin test_review3();    finish_bench(); end end
  initial begin wait (go); if (test_name == "review4")    begin test_review4();    finish_bench(); end end
  initial begin wait (go); if (test_name == "reset_core") begin test_reset_core(); finish_bench(); end end
  initial begin wait (go); if (test_name == "reset_reg")  begin test_reset_reg();  finish_bench(); end end
  initial begin wait (go); if (test_name == "tables")     begin test_tables();     finish_bench(); end end
  initial begin wait (go); if (test_name == "tags")       begin test_tags();       finish_bench(); end end

  `include "cfw_tb_commit.svh"

  task automatic finish_bench();
    int total;
    total = bench_errors + model.errors;
    $display("BENCH %0d cases, %0d core cycles, %0d errors", cases, edge_cnt, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total);
    $finish;
  endtask

endmodule
