// ============================================================================
// cfw_tb_tests.svh : runs of the testbench, included by cfw_tb
// ============================================================================

  // ==========================================================================
  // Shared pieces
  // ==========================================================================

  task automatic weights_all_causes(int legal_pct);
    adapter.set_weights_legal();
    foreach (adapter.weight[k])
      adapter.weight[k] = adapter.weight[k] * legal_pct / 10;
    adapter.weight[G_NULL]        = 4;
    adapter.weight[G_DENY_SRC]    = 3;
    adapter.weight[G_DENY_ADDR]   = 2;
    adapter.weight[G_DENY_REGION] = 3;
    adapter.weight[G_DENY_HOME]   = 3;
    adapter.weight[G_DENY_PERM]   = 3;
    adapter.weight[G_SNOOP_DENY]  = 2;
    adapter.weight[G_RESP_UNEXP]  = 2;
    adapter.weight[G_RESP_STATE]  = 2;
    adapter.weight[G_RESP_LINE]   = 2;
    adapter.weight[G_RESP_SRC]    = 1;
    adapter.weight[G_RESP_DUP]    = 2;
    adapter.weight[G_MAL_RSV]     = 1;
    adapter.weight[G_MAL_DP]      = 1;
    adapter.weight[G_CPL_DENY]    = 2;
  endtask

  task automatic weights_denials_only();
    adapter.weight.delete();
    adapter.weight[G_DENY_SRC]    = 1;
    adapter.weight[G_DENY_REGION] = 1;
    adapter.weight[G_DENY_HOME]   = 1;
    adapter.weight[G_DENY_PERM]   = 1;
    adapter.weight[G_SNOOP_DENY]  = 1;
  endtask

  // a beat of the fabric that breaks the snoop rule of the tracker banks
  function automatic beat_t fabric_bad_snoops();
    beat_t b;
    int    t0, t1;
    b  = '0;
    t0 = fabric.free_tag(0);
    t1 = fabric.free_tag(0);
    if (t0 < 0 || t1 < 0 || t0 == t1)
      return b;
    b[127:0]   = fabric.snoop(t0, edge_cnt);
    b[255:128] = fabric.snoop(t1, edge_cnt);
    b[383:256] = fabric.snoop(TAGS + rng.below(1024 - TAGS), edge_cnt);
    return b;
  endfunction

  // one header beat and its data beats, then idle until it is checked
  task automatic send_checked(beat_t hdr, int idle);
    adapter.push_group(hdr);
    adapter.push_idle(idle);
    wait_scripts();
    cycles(IN_LATENCY + 2);
  endtask

  function automatic hdr_t out_slot(longint m, int s);
    return slot_of(ftx_by_m[m], s);
  endfunction

  // sample cycle of the last header beat pushed by the adapter script
  longint last_push_m;

  task automatic send_at(beat_t hdr, longint at);
    void'(adapter_at(hdr, at));
  endtask

  // header beat for a given sample edge
  function automatic cfw_item adapter_at(beat_t hdr, longint at);
    cfw_item it;
    it       = new;
    it.data  = hdr;
    it.valid = 1;
    it.at    = at;
    adapter.script.push_back(it);
    for (int s = 0; s < 4; s++)
      if (announces_data(slot_of(hdr, s)))
        adapter.push(rng.beat());
    return it;
  endfunction

  task automatic read_log_row(int index, output bit [63:0] row);
    bit [31:0] lo, hi;
    wr(REG_LOG_INDEX, 32'(index & 8'hFF));
    rd(REG_LOG_DATA_LO, lo);
    rd(REG_LOG_DATA_HI, hi);
    row = {hi, lo};
  endtask

  // the newest n rows of the log, newest first
  task automatic read_newest_rows(int n, ref bit [63:0] rows[$]);
    bit [31:0] log_status;
    rows.delete();
    rd(REG_LOG_STATUS, log_status);
    for (int i = 1; i <= n; i++) begin
      bit [63:0] row;
      read_log_row(int'(log_status[7:0]) - i, row);
      rows.push_back(row);
    end
  endtask

  // outbound snoops from slot first on, tags at or above TRACKER_TAGS
  function automatic beat_t unrecorded_snoops(int first, int n);
    beat_t b;
    b = '0;
    for (int k = 0; k < n; k++) begin
      hdr_t h;
      h          = {rng.next(), rng.next()};
      h[3:0]     = rng.chance(50) ? OP_SNP_SHARED : OP_SNP_INV;
      h[5:4]     = 2'b00;
      h[33:24]   = 10'(TAGS + rng.below(1024 - TAGS));
      h[127:102] = '0;
      b[128*((first + k) % 4) +: 128] = h;
    end
    return b;
  endfunction

  // header without data of cause c (1 to 8)
  function automatic hdr_t cause_header(int c, cfw_snoop sn);
    hdr_t h;
    int   local_region;
    local_region = pol.local_regions[0];
    h = user_hdr(OP_RD_SHARED, 0, local_region);
    case (c)
      CAUSE_SRC_RANGE:      h[15:8] = hf.src_out_of_range();
      CAUSE_ADDR_RANGE:     h[127:102] = 26'(1 + rng.below(1 << 20));
      CAUSE_REGION_INVALID: h = user_hdr(OP_RD_SHARED, 0, pol.invalid_regions[0]);
      CAUSE_HOME_MISMATCH:  h = user_hdr(OP_RD_SHARED, 0, pol.peer_regions[0]);
      CAUSE_PERM_DENIED:    h = user_hdr(OP_RD_SHARED, 4, local_region);
      CAUSE_RESP_UNEXPECTED: begin
        h        = hf.base(OP_SNP_RESP, 0);
        h[15:8]  = hf.src_in_range();
        h[33:24] = 10'(TAGS + rng.below(1024 - TAGS));
      end
      CAUSE_RESP_ILLEGAL: begin
        h     = hf.response_to(sn, G_RESP_LINE);
        h[4]  = 0;
        sn.answered    = 1;
        sn.answered_at = edge_cnt;
        sn.answer      = h;
      end
      default: begin
        h       = hf.base(4'hD + 4'(rng.below(3)), 0);
        h[15:8] = hf.src_in_range();
      end
    endcase
    return h;
  endfunction

  // ==========================================================================
  // workload: sustained full rate both ways, figures and power activity
  // ==========================================================================

  task automatic test_workload();
    real inbound, outbound, hpc;
    load_policy(0);
    adapter.set_weights_legal();
    adapter.mode     = 2;
    fabric.mode      = 2;
    fabric.null_pct  = 0;
    fabric.snoop_pct = 12;
    fabric.dp_pct    = 20;
    cycles(300);

    w_cycles        = 0;
    w_ftx_beats     = 0;
    w_dtx_beats     = 0;
    w_frx_beats     = 0;
    w_start_headers = model.stat_headers;
    w_start_hbeats  = model.stat_header_beats;
    window_on       = 1;
    cycles(2000);
    window_on       = 0;

    inbound  = 512.0 * real'(w_ftx_beats) / (real'(w_cycles) * period_ns);
    outbound = 512.0 * real'(w_dtx_beats) / (real'(w_cycles) * period_ns);
    hpc      = real'(model.stat_headers - w_start_headers) / real'(model.stat_header_beats - w_start_hbeats);
    note($sformatf("workload window %0d cycles: %0d beats on fab_tx, %0d on fdi_tx (%0d from fab_rx), %0d headers in %0d header beats",
                   w_cycles, w_ftx_beats, w_dtx_beats, w_frx_beats,
                   model.stat_headers - w_start_headers, model.stat_header_beats - w_start_hbeats));
    $display("FIGURE inbound_gbps %0.2f", inbound);
    $display("FIGURE outbound_gbps %0.2f", outbound);
    $display("FIGURE headers_per_cycle %0.3f", hpc);
    $display("FIGURE cycles %0d", w_cycles);

    // mostly legal: a few denials of several causes
    adapter.weight[G_DENY_PERM]  = 1;
    adapter.weight[G_DENY_HOME]  = 1;
    adapter.weight[G_RESP_UNEXP] = 1;
    adapter.weight[G_CPL_DENY]   = 1;
    cycles(800);
    note("workload mostly legal tail of 800 cycles");
    end_checks(8);
  endtask

  // ==========================================================================
  // latency: every verdict alone, then mixed traffic with gaps
  // ==========================================================================

  task automatic test_latency();
    gen_kind_t kinds[$];
    cfw_snoop  sn[$];
    longint    in0, out0;
    load_policy(0);
    kinds = '{G_READ, G_WRITE, G_WB, G_SNOOP, G_CPL, G_DENY_SRC, G_DENY_ADDR, G_DENY_REGION,
              G_DENY_HOME, G_DENY_PERM, G_SNOOP_DENY, G_RESP_UNEXP, G_MAL_RSV, G_MAL_DP, G_CPL_DENY};
    foreach (kinds[i]) begin
      beat_t b;
      b = '0;
      b[128*(i % 4) +: 128] = hf.make(kinds[i], edge_cnt);
      send_checked(b, 9);
    end
    open_snoops(3, sn);
    begin
      beat_t b;
      b = '0;
      b[127:0]   = answer(sn[0], G_RESP, 1);
      b[255:128] = answer(sn[1], G_RESP_STATE, 1);
      b[383:256] = answer(sn[2], G_RESP_LINE, 0);
      send_checked(b, 9);
    end
    note("latency single beats of every verdict, each alone between idle cycles");

    for (int i = 0; i < 6; i++) begin
      fabric.push(fabric.header_beat(edge_cnt, 25), 0);
      cycles(9);
    end
    note("latency single outbound beats between idle cycles");

    in0  = model.stat_in_beats;
    out0 = model.stat_out_beats;
    weights_all_causes(7);
    adapter.mode     = 1;
    adapter.idle_pct = 30;
    adapter.gap_pct  = 20;
    fabric.mode      = 1;
    fabric.idle_pct  = 40;
    cycles(1500);
    quiet(20);
    note($sformatf("latency mixed traffic: %0d inbound beats at 7 cycles, %0d outbound beats at 4 cycles",
                   model.stat_in_beats - in0, model.stat_out_beats - out0));
    end_checks(8);
  endtask

  // ==========================================================================
  // random: mixed traffic with denials of every cause
  // ==========================================================================

  task automatic test_random();
    bit [31:0] v;
    load_policy(0);
    weights_all_causes(7);
    adapter.mode     = 1;
    adapter.idle_pct = 8;
    adapter.gap_pct  = 4;
    fabric.mode      = 1;
    fabric.idle_pct  = 25;
    fabric.null_pct  = 30;

    for (int phase = 0; phase < 8; phase++) begin
      int what;
      cycles(250 + rng.below(200));
      what = (phase + seed) % 5;
      case (what)
        0: begin
          int row;
          row = rng.below(4);
          for (int i = 0; i < 4; i++)
            if (rng.chance(50))
              pol.region[4 * row + i] = pol.make_region(rng.below(4), rng.below(32), rng);
          pol.derive();
          if (pol.local_regions.size() == 0 || pol.peer_regions.size() == 0 ||
              pol.other_regions.size() == 0 || pol.invalid_regions.size() == 0) begin
            pol.build(rng);
            for (int r = 0; r < 4; r++)
              commit_home(r, pol.home_row(r), 1);
          end
          else
            commit_home(row, pol.home_row(row), 1);
          note($sformatf("random commit of home row %0d under traffic", row));
        end
        1: begin
          int a;
          a = 1 + rng.below(3);
          for (int b = 0; b < 128; b++)
            pol.agent_perm[a][b] = rng.chance(70);
          commit_perm(32'(pol.src_lo) + a, pol.agent_perm[a], 1);
          note($sformatf("random commit of permission row %h under traffic", pol.src_lo + a));
        end
        2: begin
          fabric.push(fabric_bad_snoops(), 0);
          note("random fabric beat with two snoops in one bank and a tag above TRACKER_TAGS");
        end
        3: begin
          weights_denials_only();
          adapter.mode = 2;
          cycles(30);
          weights_all_causes(7);
          adapter.mode = 1;
          note("random flood of 30 beats of four denials");
        end
        default: begin
          rd(REG_IRQ_STATUS, v);
          rd(REG_COUNT + 16'(4 * (1 + rng.below(10))), v);
          wr(REG_IRQ_ENABLE, 32'(rng.next()) & 32'h7FE);
          rd(REG_IRQ_ENABLE, v);
          note("random register reads and an interrupt enable change under traffic");
        end
      endcase
    end
    end_checks(16);
  endtask

  // ==========================================================================
  // review1: R1, R3, R8, R9 and cases (a) and (d)
  // ==========================================================================

  function automatic hdr_t mixed_header(int code, ref cfw_snoop sn[$], ref int si);
    hdr_t h;
    int   r;
    case (code)
      1: h = user_hdr(OP_WR_LINE, 0, local_region_allowing(0, 1));
      2: h = user_hdr(OP_WB_DIRTY, 0, local_region_allowing(0, 2));
      3: begin
        h = user_hdr(OP_WR_LINE, 0, local_region_allowing(0, 1));
        h[15:8] = hf.src_out_of_range();
      end
      4: h = user_hdr(OP_WB_DIRTY, 0, pol.peer_regions[0]);
      5: begin
        h = answer(sn[si], G_RESP, 1);
        si++;
      end
      6: begin
        h = answer(sn[si], G_RESP_STATE, 1);
        si++;
      end
      7: begin
        h = hf.legal_cpl();
        h[3:0] = OP_COMP_DATA;
        h[4]   = 1;
      end
      8: begin
        h = hf.cpl_denied();
        h[3:0] = OP_COMP_DATA;
        h[4]   = 1;
      end
      9: h = user_hdr(OP_RD_SHARED, 0, local_region_allowing(0, 0));
      10: h = user_hdr(OP_RD_SHARED, 0, pol.invalid_regions[0]);
      11: begin
        h = hf.legal_cpl();
        h[3:0] = rng.chance(50) ? OP_COMP : OP_CREDIT;
        h[4]   = 0;
      end
      12: begin
        h = hf.cpl_denied();
        h[3:0] = rng.chance(50) ? OP_COMP : OP_CREDIT;
        h[4]   = 0;
      end
      default: h = '0;
    endcase
    return h;
  endfunction

  task automatic run_mixed_file(string file, string label);
    bit [15:0] patterns[0:63];
    int        n;
    foreach (patterns[i])
      patterns[i] = 16'hFFFF;
    $readmemh(file, patterns);
    n = 0;
    foreach (patterns[i]) begin
      cfw_snoop sn[$];
      int       need, si;
      beat_t    b;
      if (patterns[i] == 16'hFFFF)
        break;
      need = 0;
      for (int s = 0; s < 4; s++)
        if (patterns[i][4*s +: 4] inside {4'd5, 4'd6})
          need++;
      if (need > 0)
        open_snoops(need, sn);
      si = 0;
      b  = '0;
      for (int s = 0; s < 4; s++)
        b[128*s +: 128] = mixed_header(patterns[i][4*s +: 4], sn, si);
      adapter.push_group(b);
      if (rng.chance(30))
        adapter.push_idle(1 + rng.below(3));
      n++;
      if (need > 0 || n % 4 == 0)
        wait_scripts();
    end
    wait_scripts();
    cycles(IN_LATENCY + 4);
    note($sformatf("%s: %0d beats of mixed data-carrying headers from %s", label, n, file));
  endtask

  task automatic test_review1();
    cfw_snoop  sn[$];
    beat_t     b;
    bit [31:0] v, log_status;
    load_policy(0);
    fabric.mode     = 1;
    fabric.idle_pct = 50;
    fabric.snoop_pct = 0;

    // R1 and (d): denied and permitted data carriers in every slot order
    run_mixed_file("tests/cases/review_mixed.hex", "R1");

    // (a) completions and credits, legal and out of range, framing kept
    run_mixed_file("tests/cases/review_completions.hex", "(a)");

    // R3: the same legal response in slots 0 and 2 of one beat
    open_snoops(1, sn);
    b = '0;
    b[127:0]   = answer(sn[0], G_RESP, 1);
    b[383:256] = b[127:0];
    send_checked(b, 2);
    if (out_slot(last_m(), 0) !== b[127:0])
      err("R3: the first of two equal responses did not pass");
    if (out_slot(last_m(), 2)[5] !== 1'b1)
      err("R3: the second of two equal responses was not discarded");
    note("R3 equal legal responses in slots 0 and 2: first passes, second discarded");

    // R3: the same legal response in two beats, back to back and apart
    for (int gap = 0; gap < 3; gap++) begin
      beat_t b2;
      open_snoops(1, sn);
      b = '0;
      b[127:0] = answer(sn[0], G_RESP, 0);
      adapter.push(b);
      adapter.push_idle(gap);
      b2 = '0;
      b2[255:128] = b[127:0];
      adapter.push(b2);
      adapter.push_idle(2);
      wait_scripts();
      cycles(IN_LATENCY + 2);
      if (out_slot(last_m(), 1)[5] !== 1'b1)
        err($sformatf("R3: a repeated response %0d cycles after the first was not discarded", gap + 1));
      note($sformatf("R3 the same legal response in two beats %0d cycles apart: the second is discarded", gap + 1));
    end

    // R3: repeats from each slot into each slot
    for (int first = 0; first < 4; first++)
      for (int again = 0; again < 4; again++)
        for (int gap = 0; gap < 3; gap++) begin
          beat_t b2;
          open_snoops(1, sn);
          b = '0;
          b[128*first +: 128] = answer(sn[0], G_RESP, 0);
          b2 = '0;
          b2[128*again +: 128] = b[128*first +: 128];
          adapter.push(b);
          adapter.push_idle(gap);
          adapter.push(b2);
          adapter.push_idle(2);
          wait_scripts();
          cycles(IN_LATENCY + 2);
          if (out_slot(last_m(), again)[5] !== 1'b1)
            err($sformatf("R3: a response repeated from slot %0d into slot %0d %0d cycles later was not discarded",
                          first, again, gap + 1));
        end
    note("R3 a legal response in each slot repeated 1, 2 and 3 cycles later in each slot: every repeat discarded");

    // R3: a disallowed state, then a later legal response to the same tag
    open_snoops(1, sn);
    b = '0;
    b[255:128] = answer(sn[0], G_RESP_STATE, 0);
    send_checked(b, 2);
    b = '0;
    b[127:0] = hf.response_to(sn[0], G_RESP);
    send_checked(b, 2);
    if (out_slot(last_m(), 0)[5] !== 1'b1)
      err("R3: a response after a rewritten one was not discarded");
    note("R3 rewritten response clears the tag, the later response is discarded");

    // R3: a response to a tag never outstanding
    b = '0;
    b[511:384] = hf.response(G_RESP_UNEXP, edge_cnt);
    send_checked(b, 2);
    b = '0;
    b[127:0] = hf.base(OP_SNP_RESP, 1);
    b[15:8]  = pol.src_lo;
    b[33:24] = 10'h0FE;
    b[255:128] = b[127:0];
    b[153:152] = 2'b11;
    send_checked(b, 2);
    for (int s = 0; s < 2; s++)
      if (out_slot(last_m(), s)[5] !== 1'b1)
        err("R3: a response to a tag never outstanding was not discarded");
    note("R3 responses to tags never outstanding are discarded");

    // R9: a response with an out-of-range source to an outstanding tag
    open_snoops(1, sn);
    b = '0;
    b[127:0] = answer(sn[0], G_RESP_SRC, 1);
    send_checked(b, 2);
    if (out_slot(last_m(), 0)[5] !== 1'b0 || out_slot(last_m(), 0)[37:34] !== 4'h0)
      err("R9: the response was not rewritten to clean invalid");
    b = '0;
    b[127:0] = hf.response_to(sn[0], G_RESP);
    send_checked(b, 2);
    note("R9 out-of-range source on a response: rewritten, tag cleared");

    // R8: four violations in one beat, read back from the log
    begin
      bit [15:0] rowsets[0:15];
      foreach (rowsets[i])
        rowsets[i] = 16'hFFFF;
      $readmemh("tests/cases/log_four.hex", rowsets);
      foreach (rowsets[i]) begin
        bit [63:0] rows[$];
        if (rowsets[i] == 16'hFFFF)
          break;
        quiet(10);
        b = '0;
        for (int s = 0; s < 4; s++)
          b[128*s +: 128] = hf.make(gen_kind_t'(rowsets[i][4*s +: 4] + G_DENY_SRC), edge_cnt);
        send_checked(b, 2);
        cycles(30);
        rd(REG_LOG_STATUS, log_status);
        for (int k = 1; k <= 4; k++) begin
          bit [31:0] lo, hi;
          wr(REG_LOG_INDEX, 32'((log_status[7:0] - k) & 8'hFF));
          rd(REG_LOG_DATA_LO, lo);
          rd(REG_LOG_DATA_HI, hi);
          rows.push_back({hi, lo});
          if (hi[31:0] === 32'h0 && lo === 32'h0)
            err("R8: empty log row");
        end
        model.check_log_rows(rows);
        note($sformatf("R8 four violations in one beat (%h) read back from the log", rowsets[i]));
      end
    end

    // fabric contract errors are logged as outbound rows
    begin
      bit [63:0] rows[$];
      quiet(10);
      fabric.push(fabric_bad_snoops(), 0);
      wait_scripts();
      cycles(30);
      rd(REG_LOG_STATUS, log_status);
      for (int k = 1; k <= 2; k++) begin
        bit [31:0] lo, hi;
        wr(REG_LOG_INDEX, 32'((log_status[7:0] - k) & 8'hFF));
        rd(REG_LOG_DATA_LO, lo);
        rd(REG_LOG_DATA_HI, hi);
        rows.push_back({hi, lo});
        if (lo[6] !== 1'b1 || lo[3:0] !== 4'(CAUSE_FABRIC_SNOOP))
          err($sformatf("fabric snoop error logged as %h", {hi, lo}));
      end
      model.check_log_rows(rows);
      note("fabric beat with two snoops in one bank and a tag above TRACKER_TAGS: two outbound log rows read back");
    end
    end_checks(8);
  endtask

  function automatic longint last_m();
    longint m;
    m = edge_cnt - IN_LATENCY;
    while (m > 0 && !(ftx_v_by_m.exists(m) && ftx_v_by_m[m] === 1'b1 && in_header(m)))
      m--;
    return m;
  endfunction

  // the adapter's last header beat sampled at or before m
  function automatic bit in_header(longint m);
    return model.hist_kind.exists(m) && model.hist_kind[m] == 1;
  endfunction

  // ==========================================================================
  // review2: R2, R5 and case (c)
  // ==========================================================================

  // full header beats: slot usage given per slot, row under test in some slots
  function automatic beat_t stream_beat(int agent_test, int region_test, bit [3:0] use_test,
                                        int agent_other, bit other_rows_slot0);
    beat_t b;
    b = '0;
    for (int s = 0; s < 4; s++) begin
      hdr_t h;
      if (use_test[s])
        h = user_hdr(OP_RD_SHARED, agent_test, region_test);
      else if ((s == 0 && other_rows_slot0) || rng.chance(50)) begin
        int r;
        do
          r = pol.local_regions[rng.below(pol.local_regions.size())];
        while (r / 4 == region_test / 4 || !pol.allowed(agent_other, r, 0));
        h = user_hdr(OP_RD_SHARED, agent_other, r);
      end
      else
        h = user_hdr(OP_EVICT_CLEAN, 0, local_region_allowing(0, 2));
      b[128*s +: 128] = h;
    end
    return b;
  endfunction

  task automatic test_review2();
    int        rg, rrow, agent, first_new;
    longint    t_req, t_ack;
    bit [31:0] v;
    bit [63:0] hrow;
    load_policy(0);

    // R2: a permission commit in mid-stream of full header beats
    agent = 1;
    rg    = pol.local_regions[0];
    for (int b = 0; b < 128; b++)
      pol.agent_perm[agent][b] = 0;
    commit_perm(32'(pol.src_lo) + agent, pol.agent_perm[agent], 1);
    for (int b = 0; b < 128; b++)
      pol.agent_perm[agent][b] = 1;
    wr(REG_TABLE_DATA0, '1);
    wr(REG_TABLE_DATA0 + 4, '1);
    wr(REG_TABLE_DATA0 + 8, '1);
    wr(REG_TABLE_DATA0 + 12, '1);
    wait_not_busy(1);
    for (int i = 0; i < 260; i++)
      adapter.push(stream_beat(agent, rg, 4'(rng.next()) | 4'(1 << (i % 4)), 0, 0));
    cycles(40);
    t_req = edge_cnt;
    wr(REG_TABLE_CMD, {23'h0, 1'b1, 8'(32'(pol.src_lo) + agent)});
    t_ack = edge_cnt;
    if (last_ack_wait > 6)
      err($sformatf("R2: TABLE_CMD acknowledged after %0d clk_reg cycles", last_ack_wait));
    wait_scripts();
    cycles(IN_LATENCY + 2);
    first_new = -1;
    for (longint m = t_req - 40; m <= t_ack + 40; m++) begin
      bit seen_old, seen_new;
      if (!ftx_v_by_m.exists(m) || ftx_v_by_m[m] !== 1'b1)
        continue;
      seen_old = 0;
      seen_new = 0;
      for (int s = 0; s < 4; s++) begin
        hdr_t h;
        h = slot_of(ftx_by_m[m], s);
        if (h[3:0] == OP_RD_SHARED && h[15:8] == pol.src_lo + 8'(agent)) begin
          if (h[5])
            seen_old = 1;
          else
            seen_new = 1;
        end
      end
      if (seen_old && seen_new)
        err($sformatf("R2: beat sampled at %0d mixes old and new policy", m));
      if (seen_new && first_new < 0)
        first_new = int'(m);
    end
    note($sformatf("R2 permission commit mid-stream: request before edge %0d, acknowledge by edge %0d (%0d clk_reg cycles), new policy from the beat sampled at %0d, all four slots agree",
                   t_req, t_ack, last_ack_wait, first_new));

    // R2: a home-range commit in mid-stream, region made invalid
    rrow = rg / 4;
    hrow = pol.home_row(rrow);
    hrow[16*(rg % 4)] = 0;
    wr(REG_TABLE_DATA0, hrow[31:0]);
    wr(REG_TABLE_DATA0 + 4, hrow[63:32]);
    wait_not_busy(0);
    for (int i = 0; i < 200; i++)
      adapter.push(stream_beat(agent, rg, 4'(rng.next()) | 4'(1 << (i % 4)), 0, 0));
    cycles(30);
    wr(REG_TABLE_CMD, {23'h0, 1'b0, 8'(rrow)});
    if (last_ack_wait > 6)
      err($sformatf("R2: home TABLE_CMD acknowledged after %0d clk_reg cycles", last_ack_wait));
    wait_scripts();
    cycles(IN_LATENCY + 2);
    pol.region[rg][0] = 0;
    pol.derive();
    note($sformatf("R2 home commit mid-stream: region %0d invalid from the acknowledge on, in every slot", rg));
    commit_home(rrow, pol.home_row(rrow) | (64'h1 << (16 * (rg % 4))), 1);
    pol.region[rg][0] = 1;
    pol.derive();

    // (c): slot 0 reads other rows in every cycle; the commit stays busy
    begin
      int other_agent;
      other_agent = 0;
      hrow = pol.home_row(rrow);
      wr(REG_TABLE_DATA0, hrow[31:0]);
      wr(REG_TABLE_DATA0 + 4, hrow[63:32]);
      wait_not_busy(0);
      wait_not_busy(1);
      for (int i = 0; i < 700; i++)
        adapter.push(stream_beat(agent, rg, 4'(rng.next()) & 4'hE, other_agent, 1));
      cycles(20);
      wr(REG_TABLE_CMD, {23'h0, 1'b0, 8'(rrow)});
      cycles(20);
      rd(REG_STATUS, v);
      if (v[1] !== 1'b1)
        err("(c): HOME_BUSY read 0 while slot 0 reads other rows in every cycle");
      hrow[16*(rg % 4)] = 1'b0;
      wr(REG_TABLE_DATA0, hrow[31:0]);
      wr(REG_TABLE_DATA0 + 4, hrow[63:32]);
      wr(REG_TABLE_CMD, {23'h0, 1'b0, 8'(rrow)});
      rd(REG_STATUS, v);
      if (v[3] !== 1'b1)
        err("(c): a second home commit under the stream was not refused");
      note($sformatf("(c) home commit under a slot-0 stream of other rows: busy %b, second commit refused %b",
                     v[1], v[3]));
      wait_scripts();
      cycles(20);
      wait_not_busy(0);
      wr(REG_STATUS, 32'h8);
      rd(REG_STATUS, v);
      if (v[3] !== 1'b0)
        err("(c): CMD_REFUSED not cleared by a write of 1");
      begin
        beat_t b;
        b = '0;
        for (int s = 0; s < 4; s++)
          b[128*s +: 128] = user_hdr(OP_RD_SHARED, agent, rg);
        send_checked(b, 2);
        for (int s = 0; s < 4; s++)
          if (out_slot(last_m(), s)[5] !== 1'b0)
            err("(c): the refused commit changed the row");
      end
      note("(c) busy clears when the stream stops, CMD_REFUSED clears on a write of 1, the refused row is unchanged");
    end

    // R5: beats created in idle outbound cycles take no credit
    begin
      longint created0;
      beat_t  b;
      created0 = model.stat_created_beats;
      quiet(20);
      for (int i = 0; i < 10; i++) begin
        b = '0;
        b[128*(i % 4) +: 128] = hf.make(G_DENY_PERM, edge_cnt);
        adapter.push_group(b);
      end
      for (int i = 0; i < 3; i++) begin
        b = '0;
        for (int s = 0; s < 4; s++)
          b[128*s +: 128] = hf.make(rng.chance(50) ? G_DENY_SRC : G_SNOOP_DENY, edge_cnt);
        adapter.push_group(b);
      end
      wait_scripts();
      cycles(40);
      if (model.stat_created_beats == created0)
        err("R5: no beat created in idle outbound cycles");
      note($sformatf("R5 %0d beats created in idle outbound cycles, no credit returned for them",
                     model.stat_created_beats - created0));
      fabric.mode     = 1;
      fabric.null_pct = 60;
      fabric.idle_pct = 10;
      weights_denials_only();
      adapter.mode = 1;
      cycles(300);
      note("R5 completions merged into null slots of fabric header beats");
    end

    override_tests();
    end_checks(8);
  endtask

  // ==========================================================================
  // Commit register: row compare and every field in every slot
  // ==========================================================================

  // Rows under test and their neighbours one bit away stay clear of the
  // rows of the policy and of the parity agent.
  localparam bit [7:0] OVERRIDE_ROWS[2] = '{8'hA5, 8'h5A};
  localparam bit [7:0] PARITY_AGENT     = 8'h33;

  // region classes of odd parity that set and clear every class bit
  localparam bit [4:0] ODD_CLASSES[3]   = '{5'b11111, 5'b00001, 5'b00010};

  function automatic hdr_t probe(bit [7:0] src, int region, int pbit);
    hdr_t     h;
    bit [3:0] op;
    case (pbit)
      0:       op = OP_RD_SHARED;
      1:       op = OP_RD_UNIQUE;
      2:       op = OP_EVICT_CLEAN;
      default: op = rng.chance(50) ? OP_SNP_SHARED : OP_SNP_INV;
    endcase
    h       = hf.user(0, op, 0, 0, region);
    h[15:8] = src;
    return h;
  endfunction

  // The holder slot reads only rows one bit away from the committed row,
  // so the commit stays busy and its register serves every other slot for
  // the whole stream. Those read the row itself two beats in three.
  task automatic commit_under_stream(int table_sel, bit [7:0] row, bit [127:0] value, int holder, int beats);
    int        count[4];
    bit [31:0] v;
    for (int i = 0; i < (table_sel ? 4 : 2); i++)
      wr(REG_TABLE_DATA0 + 16'(4 * i), value[32*i +: 32]);
    wait_not_busy(table_sel);
    foreach (count[s])
      count[s] = 0;
    for (int i = 0; i < beats; i++) begin
      beat_t b;
      b = '0;
      for (int s = 0; s < 4; s++) begin
        bit [7:0] near;
        int       combo;
        near = row ^ (8'h1 << ((i + s) % 8));
        if (s == holder || (i + s) % 3 == 0) begin
          combo = (5 * i + s) % 128;
          if (table_sel)
            b[128*s +: 128] = probe(near, combo % 4 == 3 ? 96 + combo / 4 : 64 + combo / 4, combo % 4);
          else
            b[128*s +: 128] = probe(PARITY_AGENT, 4 * near + i % 4, i % 2 ? 3 : i % 3);
        end
        else begin
          combo = (count[s] + 43 * s) % 128;
          if (table_sel)
            b[128*s +: 128] = probe(row, combo % 4 == 3 ? 96 + combo / 4 : 64 + combo / 4, combo % 4);
          else
            b[128*s +: 128] = probe(PARITY_AGENT, 4 * row + count[s] % 4, (count[s] / 4) % 2 ? 3 : rng.below(3));
          count[s]++;
        end
      end
      adapter.push(b);
    end
    cycles(10);
    wr(REG_TABLE_CMD, {23'h0, 1'(table_sel), row});
    rd(REG_STATUS, v);
    if (v[1 + table_sel] !== 1'b1)
      err($sformatf("%s commit of row %h not busy while slot %0d reads other rows in every cycle",
                    table_sel ? "permission" : "home", row, holder));
    wait_scripts();
    cycles(IN_LATENCY + 2);
  endtask

  task automatic override_tests();
    bit [127:0] parity_row;
    quiet(10);

    // source range over every row; regions 64 to 95 local and 96 to 127
    // peer, of class region mod 32
    wr(REG_LINK, {8'hC3, 4'h0, 2'd2, 2'd1, 8'hFF, 8'h00});
    for (int row = 16; row < 32; row++) begin
      bit [63:0] v;
      for (int i = 0; i < 4; i++)
        v[16*i +: 16] = {8'(rng.next()), 5'((4 * row + i) % 32), row < 24 ? 2'd1 : 2'd2, 1'b1};
      commit_home(row, v, 1);
    end
    for (int c = 0; c < 32; c++)
      parity_row[4*c +: 4] = {4{^5'(c)}};
    commit_perm(PARITY_AGENT, parity_row, 1);

    // permission rows: a value and its complement, so every bit changes
    foreach (OVERRIDE_ROWS[ri]) begin
      bit [127:0] value;
      value = {rng.next(), rng.next()};
      for (int holder = 0; holder < 2; holder++)
        for (int inverse = 0; inverse < 2; inverse++)
          commit_under_stream(1, OVERRIDE_ROWS[ri], inverse ? ~value : value, holder, 264);
    end
    note("commit register: permission rows A5 and 5A, both values of every bit in every slot, rows one bit away");

    // Home rows: each region takes in turn a valid local, a valid peer and
    // an invalid entry, each with every class of ODD_CLASSES. The parity
    // agent allows exactly the odd classes, so a change of any valid, home
    // or class bit changes a verdict.
    foreach (OVERRIDE_ROWS[ri])
      for (int holder = 0; holder < 2; holder++)
        for (int k = 0; k < 9; k++) begin
          bit [127:0] v;
          v = '0;
          for (int i = 0; i < 4; i++) begin
            int role;
            role = (i + k) % 3;
            v[16*i +: 16] = {8'(rng.next()), ODD_CLASSES[(i + k / 3) % 3], role == 1 ? 2'd2 : 2'd1, role != 2};
          end
          commit_under_stream(0, OVERRIDE_ROWS[ri], v, holder, 72);
        end
    note("commit register: home rows A5 and 5A, valid, home and class fields in every slot, rows one bit away");

    wr(REG_LINK, pol.link);
  endtask

  // ==========================================================================
  // review3: R4 and case (b)
  // ==========================================================================

  // fabric header beat of four headers without data and without COMP_ERR
  function automatic beat_t headers_only();
    bit [3:0] ops[4] = '{OP_RD_SHARED, OP_EVICT_CLEAN, OP_COMP, OP_CREDIT};
    beat_t    b;
    for (int s = 0; s < 4; s++) begin
      hdr_t h;
      h      = {rng.next(), rng.next()};
      h[3:0] = ops[rng.below(4)];
      h[4]   = 1'b0;
      b[128*s +: 128] = h;
    end
    return b;
  endfunction

  // COMP_ERR headers seen on fdi_tx while counting is on
  bit     cpl_counting = 0;
  longint cpl_seen     = 0;

  task automatic count_completions();
    while (cpl_counting) begin
      @(negedge clk_core);
      if (fdi_tx_valid === 1'b1)
        for (int s = 0; s < 4; s++)
          if (fdi_tx_data[128*s +: 4] == OP_COMP_ERR)
            cpl_seen++;
    end
  endtask

  // R4 worst start: the fabric is saturated with header beats only, so it
  // holds all four spare credits, and the denials start at full rate on an
  // empty queue. Both scripts are timed from one edge, so the run does not
  // depend on the seed.
  task automatic worst_start(string label, int denials);
    bit [31:0] count_start, count_end;
    longint    start, lost0;
    int        evict_region;

    quiet(40);
    evict_region = local_region_allowing(0, perm_bit_of(OP_EVICT_CLEAN));
    lost0        = model.stat_lost;
    rd(REG_COUNT + 16'(4 * CAUSE_CPL_LOST), count_start);
    cpl_seen     = 0;
    cpl_counting = 1;
    fork
      count_completions();
    join_none

    start = edge_cnt + 4;
    for (int i = 0; i < denials + 40; i++)
      fabric.push(headers_only(), i == 0 ? start : 0);
    for (int i = 0; i < denials; i++) begin
      beat_t b;
      b = '0;
      for (int s = 0; s < 4; s++)
        b[128*s +: 128] = (s == i % 4) ? user_hdr(OP_RD_SHARED, 4, pol.local_regions[0])
                                       : user_hdr(OP_EVICT_CLEAN, 0, evict_region);
      if (i == 0)
        send_at(b, start + 20);
      else
        adapter.push(b);
    end
    wait_scripts();
    quiet(60);
    model.drain_queue();
    cpl_counting = 0;

    rd(REG_COUNT + 16'(4 * CAUSE_CPL_LOST), count_end);
    if (count_end != count_start || model.stat_lost != lost0)
      err($sformatf("R4 worst start %s: %0d completions lost (CPL_LOST %0d to %0d) at one denial per cycle",
                    label, model.stat_lost - lost0, count_start, count_end));
    if (cpl_seen != denials)
      err($sformatf("R4 worst start %s: %0d of %0d completions left on fdi_tx", label, cpl_seen, denials));
    note($sformatf("R4 worst start %s: %0d denials at one per cycle on an empty queue against a saturated header-only fabric, %0d completions out, CPL_LOST %0d to %0d",
                   label, denials, cpl_seen, count_start, count_end));
  endtask

  task automatic test_review3();
    bit [31:0] v;
    longint    f0, c0, lost0;
    load_policy(0);

    worst_start("after reset", 300);

    // R4: one denial per cycle against a saturated fabric
    rd(REG_COUNT + 16'(4 * CAUSE_CPL_LOST), v);
    c0 = v;
    fabric.mode      = 2;
    fabric.null_pct  = 0;
    fabric.snoop_pct = 0;
    fabric.dp_pct    = 10;
    cycles(50);
    f0 = w_frx_beats;
    window_on = 1;
    w_cycles  = 0;
    w_frx_beats = 0;
    for (int i = 0; i < 400; i++) begin
      beat_t b;
      int    ds;
      ds = i % 4;
      b  = '0;
      for (int s = 0; s < 4; s++)
        b[128*s +: 128] = (s == ds) ? hf.make(rng.chance(70) ? G_DENY_PERM : G_SNOOP_DENY, edge_cnt)
                                    : user_hdr(OP_EVICT_CLEAN, 0, local_region_allowing(0, 2));
      adapter.push(b);
    end
    wait_scripts();
    cycles(100);
    window_on = 0;
    fabric.mode = 0;
    quiet(60);
    model.drain_queue();
    rd(REG_COUNT + 16'(4 * CAUSE_CPL_LOST), v);
    if (v != c0)
      err($sformatf("R4: %0d completions lost at one denial per cycle", v - c0));
    note($sformatf("R4 400 denials at one per cycle, saturated fabric: %0d completions lost, fabric kept %0.3f of the outbound rate",
                   v - c0, real'(w_frx_beats) / real'(w_cycles)));
    if (real'(w_frx_beats) / real'(w_cycles) < 0.74)
      err("R4: the fabric kept less than three quarters of the outbound rate");

    // R4: a flood of four denials per beat, legal traffic mixed in
    fabric.mode = 2;
    cycles(20);
    lost0 = model.stat_lost;
    window_on   = 1;
    w_cycles    = 0;
    w_frx_beats = 0;
    for (int i = 0; i < 120; i++) begin
      beat_t b;
      b = '0;
      for (int s = 0; s < 4; s++)
        b[128*s +: 128] = (i % 5 == 4) ? user_hdr(OP_RD_SHARED, 0, local_region_allowing(0, 0))
                                       : hf.make(rng.chance(60) ? G_DENY_REGION : G_SNOOP_DENY, edge_cnt);
      adapter.push(b);
    end
    wait_scripts();
    cycles(60);
    window_on   = 0;
    fabric.mode = 0;
    quiet(80);
    model.drain_queue();
    rd(REG_COUNT + 16'(4 * CAUSE_CPL_LOST), v);
    if (model.stat_lost == lost0)
      err("R4: a flood of 480 denials in 120 cycles lost no completion");
    note($sformatf("R4 flood: %0d completions lost and counted (CPL_LOST %0d), legal headers passed, fabric kept %0.3f of the rate",
                   model.stat_lost - lost0, v, real'(w_frx_beats) / real'(w_cycles)));
    wr(REG_IRQ_ENABLE, 32'(1 << CAUSE_CPL_LOST));
    cycles(60);
    if (reg_irq !== 1'b1)
      err("R4: reg_irq low with CPL_LOST enabled after lost completions");
    rd(REG_IRQ_STATUS, v);
    wr(REG_IRQ_STATUS, 32'(1 << CAUSE_CPL_LOST));
    cycles(60);
    if (reg_irq !== 1'b0)
      err("R4: reg_irq high after CPL_LOST was cleared");
    wr(REG_IRQ_ENABLE, 32'h0000_07FE);
    note("R4 CPL_LOST raises reg_irq and clears by a write of 1");
    if (real'(w_frx_beats) / real'(w_cycles) < 0.74)
      err("R4: the fabric kept less than three quarters of the outbound rate under the flood");

    worst_start("after a flood", 300);

    // (b): idle cycles inside an outbound message carry no queued header,
    // even when a fabric breaks its contract and leaves them
    for (int gap = 1; gap <= 3; gap++) begin
      beat_t   b;
      cfw_item it;
      quiet(10);
      for (int i = 0; i < 12; i++) begin
        b = '0;
        for (int s = 0; s < 4; s++)
          b[128*s +: 128] = hf.make(G_DENY_REGION, edge_cnt);
        adapter.push(b);
      end
      b = '0;
      b[127:0] = hf.user(0, OP_WR_LINE, 1, 0, local_region_allowing(0, 1));
      it       = new;
      it.data  = b;
      it.valid = 1;
      it.at    = edge_cnt + 9;
      it.ndata = 1;
      fabric.script.push_back(it);
      it       = new;
      it.data  = rng.beat();
      it.valid = 1;
      it.at    = edge_cnt + 9 + gap + 1;
      it.ndata = -1;
      fabric.script.push_back(it);
      wait_scripts();
      cycles(30);
      note($sformatf("(b) a gap of %0d cycles inside an outbound message carries no queued header", gap));
    end

    // (b): the fabric never leaves a gap inside a message; no merge into data
    fabric.mode      = 2;
    fabric.null_pct  = 30;
    fabric.dp_pct    = 60;
    weights_all_causes(5);
    adapter.mode = 1;
    cycles(400);
    note("(b) data-heavy fabric stream with null slots and denials: no gap after a header, no merge into a data beat");
    end_checks(8);
  endtask

  // ==========================================================================
  // Tracker: stale window in every slot, neighbour tags, every tag
  // ==========================================================================

  // free tag by bank and low bit
  function automatic int tag_in(int bank, int parity, int limit);
    for (int tries = 0; tries < 200; tries++) begin
      int t;
      t = rng.below((limit + fabric.banks - 1) / fabric.banks) * fabric.banks + bank;
      if (t < limit && t < TAGS && t % 2 == parity && !fabric.tag_busy[t])
        return t;
    end
    return -1;
  endfunction

  // one snoop, sent and gone out
  task automatic snoop_alone(int tag, int o, output cfw_snoop sn);
    beat_t b;
    b = '0;
    b[128*o +: 128] = fabric.snoop(tag, edge_cnt);
    sn = hf.open[hf.open.size() - 1];
    fabric.push(b, 0);
    wait_scripts();
    cycles(OUT_LATENCY + 4);
  endtask

  // The tag is snooped again at n0, while its first snoop is still open (a
  // breach of the fabric's contract) or after its answer, and the old
  // response is sampled at n0 + delta.
  task automatic stale_case(int tag, int s, int o, int delta, bit reused);
    cfw_snoop  first, second;
    hdr_t      stale, next;
    beat_t     b;
    longint    n0;
    cfw_item   out_item, in_item;
    bit [63:0] rows[$];

    snoop_alone(tag, (o + 1) % 4, first);
    stale = hf.response_to(first, G_RESP);
    if (reused) begin
      b = '0;
      b[128*s +: 128] = stale;
      send_checked(b, 2);
    end

    n0 = edge_cnt + 8;
    b  = '0;
    b[128*o +: 128] = fabric.snoop(tag, edge_cnt);
    second = hf.open[hf.open.size() - 1];
    if (second.line == first.line) begin
      b[128*o + 70 +: 58] = ~first.line;
      second.line         = ~first.line;
    end
    out_item = fabric.push_item(b, n0);
    b = '0;
    b[128*s +: 128] = stale;
    in_item = adapter_at(b, n0 + delta);
    wait_scripts();
    cycles(IN_LATENCY + 4);
    if (out_item.sent_at != n0 || in_item.sent_at != n0 + delta)
      err($sformatf("bench: stale case sent at %0d and %0d, meant %0d and %0d",
                    out_item.sent_at, in_item.sent_at, n0, n0 + delta));
    if (out_slot(n0 + delta, s)[5] !== 1'b1)
      err($sformatf("stale response to tag %0d in slot %0d, %0d cycles after its new snoop, not discarded",
                    tag, s, delta));

    next = answer(second, G_RESP, 0);
    b = '0;
    b[128*((s + 2) % 4) +: 128] = next;
    send_checked(b, 2);
    if (out_slot(last_m(), (s + 2) % 4) !== next)
      err($sformatf("response for the new line of tag %0d did not pass after a stale response", tag));

    read_newest_rows(1, rows);
    if (rows[0][3:0] !== 4'(CAUSE_RESP_UNEXPECTED) || rows[0][5:4] !== 2'(s) || rows[0][29:20] !== 10'(tag))
      err($sformatf("stale response to tag %0d logged as %h", tag, rows[0]));
    model.check_log_rows(rows);
  endtask

  // A response to an outstanding tag is sampled at n0 + delta and a snoop of
  // a neighbouring tag (one bit apart) at n0. The response must pass.
  task automatic neighbour_case(int tag, int other, int s, int o, int delta);
    cfw_snoop first, second;
    hdr_t     resp, next;
    beat_t    b;
    longint   n0;
    cfw_item  out_item, in_item;

    snoop_alone(tag, (o + 2) % 4, first);
    n0 = edge_cnt + 8;
    b  = '0;
    b[128*o +: 128] = fabric.snoop(other, edge_cnt);
    second = hf.open[hf.open.size() - 1];
    out_item = fabric.push_item(b, n0);
    resp = answer(first, G_RESP, 0);
    b = '0;
    b[128*s +: 128] = resp;
    in_item = adapter_at(b, n0 + delta);
    wait_scripts();
    cycles(IN_LATENCY + 4);
    if (out_item.sent_at != n0 || in_item.sent_at != n0 + delta)
      err($sformatf("bench: neighbour case sent at %0d and %0d, meant %0d and %0d",
                    out_item.sent_at, in_item.sent_at, n0, n0 + delta));
    if (out_slot(n0 + delta, s) !== resp)
      err($sformatf("response to tag %0d in slot %0d did not pass beside a snoop of tag %0d", tag, s, other));

    next = answer(second, G_RESP, 0);
    b = '0;
    b[128*((s + 1) % 4) +: 128] = next;
    send_checked(b, 2);
    if (out_slot(last_m(), (s + 1) % 4) !== next)
      err($sformatf("response to tag %0d did not pass after its snoop beside tag %0d", other, tag));
  endtask

  // Every tag in every outbound slot, answered in every inbound slot, each
  // answer then repeated and discarded. Round r puts bank b in outbound slot
  // (b + r) mod 4 and the answer to tag t in inbound slot (t + r) mod 4.
  task automatic tag_sweep();
    int answered, repeated;
    answered = 0;
    repeated = 0;
    for (int r = 0; r < 4; r++)
      for (int base = 0; base < TAGS; base += 8 * fabric.banks) begin
        cfw_snoop sn[$];
        cfw_snoop by_slot[4][$];
        cfw_item  items[$];
        beat_t    beats[$];

        for (int k = 0; k < 8; k++) begin
          beat_t b;
          b = '0;
          for (int bank = 0; bank < fabric.banks; bank++) begin
            int t;
            t = base + k * fabric.banks + bank;
            if (t >= TAGS)
              continue;
            b[128*((bank + r) % 4) +: 128] = fabric.snoop(t, edge_cnt);
            sn.push_back(hf.open[hf.open.size() - 1]);
          end
          if (b != '0)
            fabric.push(b, 0);
        end
        wait_scripts();
        cycles(OUT_LATENCY + 4);

        foreach (sn[i])
          by_slot[(sn[i].tag + r) % 4].push_back(sn[i]);
        while (by_slot[0].size() + by_slot[1].size() + by_slot[2].size() + by_slot[3].size() > 0) begin
          beat_t b;
          b = '0;
          for (int s = 0; s < 4; s++)
            if (by_slot[s].size() > 0)
              b[128*s +: 128] = answer(by_slot[s].pop_front(), G_RESP, 0);
          beats.push_back(b);
        end
        foreach (beats[i])
          items.push_back(adapter_at(beats[i], 0));
        foreach (beats[i])
          items.push_back(adapter_at(beats[i], 0));
        wait_scripts();
        cycles(IN_LATENCY + 4);

        foreach (items[i]) begin
          bit again;
          again = i >= beats.size();
          for (int s = 0; s < 4; s++) begin
            hdr_t h;
            h = slot_of(items[i].data, s);
            if (f_op(h) == OP_NULL)
              continue;
            if (!again && out_slot(items[i].sent_at, s) !== h)
              err($sformatf("tag sweep: response to tag %0d in slot %0d did not pass", f_tag(h), s));
            if (again && out_slot(items[i].sent_at, s)[5] !== 1'b1)
              err($sformatf("tag sweep: repeated response to tag %0d in slot %0d not discarded", f_tag(h), s));
            if (again)
              repeated++;
            else
              answered++;
          end
        end
        cycles(12);
      end
    note($sformatf("(f) every tag below %0d in every outbound slot: %0d responses passed, %0d repeats discarded",
                   TAGS, answered, repeated));
  endtask

  task automatic tracker_cases();
    int n;

    // stale window: every slot, bank, tag parity and edge, breach and reuse
    n = 0;
    for (int s = 0; s < 4; s++)
      for (int bank = 0; bank < fabric.banks; bank++)
        for (int parity = 0; parity < 2; parity++)
          for (int delta = -1; delta <= 0; delta++)
            for (int reused = 0; reused < 2; reused++) begin
              int tag;
              tag = tag_in(bank, parity, TAGS);
              if (tag < 0)
                continue;
              stale_case(tag, s, (s + bank + parity + reused) % 4, delta, reused);
              n++;
            end
    note($sformatf("(f) %0d stale responses, every slot, bank, parity and edge: RESP_UNEXPECTED, new snoop kept",
                   n));

    // a snoop of a tag one bit away leaves the response outstanding
    n = 0;
    for (int s = 0; s < 4; s++)
      for (int delta = -1; delta <= 0; delta++)
        for (int bit_index = 0; bit_index < 9; bit_index++)
          for (int level = 0; level < 2; level++) begin
            int tag, other;
            tag = -1;
            for (int tries = 0; tries < 64 && tag < 0; tries++) begin
              int t;
              t = rng.below(TAGS);
              if (t[bit_index] == level && !fabric.tag_busy[t] && (t ^ (1 << bit_index)) < TAGS &&
                  !fabric.tag_busy[t ^ (1 << bit_index)])
                tag = t;
            end
            if (tag < 0)
              continue;
            other = tag ^ (1 << bit_index);
            neighbour_case(tag, other, s, (s + bit_index + level) % 4, delta);
            n++;
          end
    note($sformatf("(f) %0d responses beside a snoop of a tag one bit away, every slot and edge: passed", n));

    tag_sweep();
  endtask

  // ==========================================================================
  // review4: stale responses in the tracker window (case f)
  // ==========================================================================

  task automatic test_review4();
    bit [7:0] offsets[0:31];
    int       n;
    load_policy(0);
    fabric.mode = 0;
    foreach (offsets[i])
      offsets[i] = 8'h80;
    $readmemh("tests/cases/stale_offsets.hex", offsets);
    n = 0;
    foreach (offsets[i]) begin
      int       delta;
      cfw_snoop sn[$];
      cfw_snoop first;
      hdr_t     stale, next;
      beat_t    b;
      longint   n0;
      int       tag;
      bit [57:0] line2;
      if (offsets[i] == 8'h80)
        break;
      delta = int'($signed(offsets[i]));
      for (int variant = 0; variant < 2; variant++) begin
        // first snoop, answered (variant 0) or left outstanding (variant 1)
        open_snoops(1, sn);
        first = sn[0];
        tag   = first.tag;
        stale = hf.response_to(first, G_RESP);
        if (variant == 0) begin
          b = '0;
          b[127:0] = stale;
          send_checked(b, 2);
          cycles(10);
        end

        // the same tag snooped again at n0, the stale response at n0 + delta
        n0 = edge_cnt + 20;
        b  = '0;
        b[127:0] = fabric.snoop(tag, edge_cnt);
        line2    = b[127:70];
        if (line2 == first.line) begin
          b[127:70] = ~line2;
          line2     = ~line2;
        end
        fabric.push(b, n0);
        b = '0;
        b[255:128] = stale;
        send_at(b, n0 + delta);
        wait_scripts();
        cycles(16);

        // a legal response to the new snoop
        b = '0;
        next = stale;
        next[127:70] = line2;
        next[35:34]  = 2'd0;
        while (!hf.open[hf.open.size() - 1].mask[next[35:34]])
          next[35:34] = next[35:34] + 1;
        b[383:256] = next;
        send_checked(b, 2);
        note($sformatf("(f) %s, stale response %0d cycles after the new snoop: stale %s, new snoop's response %s",
                       variant ? "first snoop outstanding" : "tag reused",
                       delta,
                       out_slot(n0 + delta, 1)[5] ? "discarded" :
                         (out_slot(n0 + delta, 1) === stale ? "passed" : "rewritten"),
                       out_slot(last_m(), 2)[5] ? "discarded" : "passed"));
        hf.open.delete();
        fabric.tag_busy[tag] = 0;
        n++;
      end
    end
    note($sformatf("(f) %0d stale-window cases, tracker offset candidates left:%s", n, model.k_alive_str()));
    tracker_cases();
    end_checks(8);
  endtask

  // ==========================================================================
  // reset_core: core reset alone in mid-traffic, accesses right after it
  // ==========================================================================

  task automatic test_reset_core();
    bit [31:0] v;
    longint    denied_before, total_before;
    load_policy(0);
    weights_all_causes(8);
    adapter.mode    = 1;
    fabric.mode     = 1;
    fabric.idle_pct = 10;
    cycles(400);

    // core reset in mid-traffic, a register read waiting across it
    fork
      begin
        bit [31:0] x;
        rd(REG_ID, x);
      end
    join_none
    cycles(2);
    core_reset_assert();
    adapter.garbage = 1;
    fabric_garbage  = 1;
    cycles(10 + rng.below(6));
    adapter.garbage = 0;
    fabric_garbage  = 0;
    core_reset_release();
    while (reg_in_flight)
      @(negedge clk_reg);
    note("reset_core register read held across a core reset, acknowledged after it");
    wait_ready();
    cycles(100);

    // second core reset with the port idle
    cycles(rng.below(20));
    core_reset_assert();
    adapter.garbage = 1;
    fabric_garbage  = 1;
    cycles(10 + rng.below(6));
    adapter.garbage = 0;
    fabric_garbage  = 0;

    // first accesses after release: fabric beat on the first credit,
    // register request in the first clk_reg cycle, adapter on fdi_rx_ready
    fabric.mode      = 2;
    fabric.null_pct  = 20;
    fabric.snoop_pct = 10;
    adapter.set_weights_legal();
    adapter.mode     = 2;
    core_reset_release();
    rd(REG_STATUS, v);
    if (v[0] !== 1'b0)
      err("reset_core: INIT_DONE read 1 right after core reset");
    note("reset_core register read in the first clk_reg cycle after release waits, INIT_DONE 0");
    wait_ready();
    begin
      longint m0;
      int     n;
      m0 = edge_cnt;
      cycles(200);
      adapter.mode = 0;
      fabric.mode  = 0;
      quiet(20);
      n = 0;
      for (longint m = m0 - 2; m < m0 + 200; m++) begin
        if (!in_header(m) || !ftx_v_by_m.exists(m))
          continue;
        for (int s = 0; s < 4; s++) begin
          hdr_t h;
          h = slot_of(ftx_by_m[m], s);
          if (op_class(h[3:0]) inside {CLASS_REQUEST, CLASS_WB, CLASS_SNOOP}) begin
            n++;
            if (!h[5])
              err($sformatf("reset_core: request sampled at %0d passed before the tables were loaded", m));
          end
        end
      end
      note($sformatf("reset_core (e) traffic from the first cycle of fdi_rx_ready, tables not loaded: %0d requests, all denied", n));
    end

    // (e): a core reset while a commit is busy leaves every slot agreeing
    load_policy(1);
    begin
      int    rg, rrow;
      bit [63:0] hrow;
      beat_t b;
      rg   = pol.local_regions[0];
      rrow = rg / 4;
      hrow = pol.home_row(rrow);
      hrow[16*(rg % 4)] = 1'b0;
      wr(REG_TABLE_DATA0, hrow[31:0]);
      wr(REG_TABLE_DATA0 + 4, hrow[63:32]);
      wait_not_busy(0);
      for (int i = 0; i < 600; i++)
        adapter.push(stream_beat(0, rg, 4'(rng.next()) & 4'hE, 0, 1));
      cycles(20);
      wr(REG_TABLE_CMD, {23'h0, 1'b0, 8'(rrow)});
      rd(REG_STATUS, v);
      if (v[1] !== 1'b1)
        err("reset_core: home commit not busy under the slot-0 stream");
      cycles(5);
      core_reset_assert();
      cycles(8);
      core_reset_release();
      wr(REG_LINK, pol.link);
      rd(REG_LINK, v);
      note("reset_core register write in the first clk_reg cycle after release, read back");
      wait_ready();
      cycles(40);
      b = '0;
      for (int s = 0; s < 4; s++)
        b[128*s +: 128] = user_hdr(OP_RD_SHARED, 0, rg);
      send_checked(b, 2);
      for (int s = 1; s < 4; s++)
        if (out_slot(last_m(), s)[5] !== out_slot(last_m(), 0)[5])
          err("reset_core: slots disagree after a core reset during a busy commit");
      load_policy(1);
      send_checked(b, 2);
      for (int s = 1; s < 4; s++)
        if (out_slot(last_m(), s)[5] !== out_slot(last_m(), 0)[5])
          err("reset_core: slots disagree after reloading the tables");
      note("reset_core (e) core reset during a busy commit: all four slots agree before and after reloading");
    end

    test_mode_resets();

    weights_all_causes(8);
    adapter.mode = 1;
    fabric.mode  = 1;
    cycles(300);
    end_checks(8);
  endtask

  // ==========================================================================
  // Test mode with scan_en low: each reset port drives its domain
  // ==========================================================================

  // test_mode changes only while both ports and both synchronisers are in
  // reset, so the selected reset never glitches
  task automatic test_mode_resets();
    bit [31:0] v;
    int        credits;
    longint    in0, out0;

    quiet(20);
    core_reset_assert();
    reg_reset_assert();
    cycles(4);
    test_mode = 1;
    cycles(4);
    reg_reset_release_direct();
    core_reset_release_direct();
    credits = 0;
    for (int i = 0; i < 12; i++) begin
      @(negedge clk_core);
      if (fab_rx_credit === 1'b1)
        credits++;
    end
    if (credits != INITIAL_CREDITS)
      err($sformatf("test mode: %0d credits in the 12 cycles after core reset", credits));
    rd(REG_ID, v);
    if (v !== ID_VALUE)
      err($sformatf("test mode: ID read %h", v));
    wait_ready();
    load_policy(1);
    in0  = model.stat_in_beats;
    out0 = model.stat_out_beats;
    weights_all_causes(8);
    adapter.mode = 1;
    fabric.mode  = 1;
    cycles(300);
    rd(REG_COUNT + 16'(4 * CAUSE_SRC_RANGE), v);
    if (model.stat_in_beats - in0 < 100 || model.stat_out_beats - out0 < 100)
      err("test mode: too little traffic passed");
    note($sformatf("test mode: direct release, %0d credits, ID read, ready, %0d inbound and %0d outbound beats checked",
                   credits, model.stat_in_beats - in0, model.stat_out_beats - out0));

    // a core reset in test mode acts at the next edge
    core_reset_assert();
    @(posedge clk_core);
    #(period_ns * 0.1);
    if (fdi_rx_ready !== 1'b0 || fab_tx_valid !== 1'b0 || fdi_tx_valid !== 1'b0 || fab_rx_credit !== 1'b0)
      err("test mode: outputs active after the first edge of a core reset");
    cycles(6);
    core_reset_release_direct();
    wait_ready();
    load_policy(1);
    adapter.mode = 1;
    fabric.mode  = 1;
    cycles(200);
    note("test mode: core reset in mid-traffic, outputs low from the first edge, ready again after the clearing");

    // a register reset in test mode acts at the next clk_reg edge
    if (reg_irq !== 1'b1)
      err("test mode: reg_irq low with violations enabled");
    reg_reset_assert();
    @(posedge clk_reg);
    #(reg_period_ns * 0.1);
    if (reg_ack !== 1'b0 || reg_irq !== 1'b0)
      err("test mode: register port active after the first clk_reg edge of a register reset");
    repeat (4)
      @(negedge clk_reg);
    reg_reset_release_direct();
    rd(REG_LINK, v);
    if (v !== pol.link)
      err($sformatf("test mode: LINK read %h after a register reset, expected %h", v, pol.link));
    note("test mode: register reset in mid-traffic, reg_irq low from the first clk_reg edge, LINK kept");

    // back to functional operation under both resets
    quiet(20);
    core_reset_assert();
    reg_reset_assert();
    cycles(4);
    test_mode = 0;
    cycles(4);
    reg_reset_release();
    cycles(4);
    core_reset_release();
    wait_ready();
    load_policy(1);
  endtask

  // ==========================================================================
  // reset_reg: register reset alone in mid-traffic
  // ==========================================================================

  task automatic test_reset_reg();
    bit [31:0] v;
    load_policy(0);
    weights_all_causes(8);
    adapter.mode    = 1;
    fabric.mode     = 1;
    fabric.idle_pct = 15;
    cycles(200);

    // reset while a write waits for its acknowledge
    fork
      wr(REG_IRQ_ENABLE, 32'h0000_0556);
    join_none
    @(negedge clk_reg);
    reg_reset_assert();
    repeat (4) @(negedge clk_reg);
    reg_reset_release();
    rd(REG_LINK, v);
    if (v !== pol.link)
      err($sformatf("reset_reg: LINK read %h after register reset, expected %h", v, pol.link));
    note($sformatf("reset_reg during a write: first request after release served in %0d clk_reg cycles, LINK kept",
                   last_ack_wait));
    wr(REG_IRQ_ENABLE, 32'h0000_07FE);
    cycles(100);

    // reset while the acknowledge of a read is high
    fork
      begin
        bit [31:0] x;
        rd(REG_COUNT + 16'(4 * CAUSE_SRC_RANGE), x);
      end
    join_none
    while (reg_ack !== 1'b1)
      @(negedge clk_reg);
    ack_check_off = 1;
    reg_reset_assert();
    repeat (3) @(negedge clk_reg);
    reg_reset_release();
    ack_check_off = 0;
    rd(REG_ID, v);
    note($sformatf("reset_reg while reg_ack is high: first request after release served in %0d clk_reg cycles",
                   last_ack_wait));
    cycles(100);

    // reset with the port idle, then a write and a read back
    reg_reset_assert();
    repeat (5) @(negedge clk_reg);
    reg_reset_release();
    wr(REG_TABLE_DATA0 + 8, 32'hA5C3_0F96);
    rd(REG_TABLE_DATA0 + 8, v);
    note($sformatf("reset_reg idle port: first write served in %0d clk_reg cycles, read back", last_ack_wait));
    cycles(300);
    end_checks(8);
  endtask

  // ==========================================================================
  // Counters, interrupt causes and the log queue
  // ==========================================================================

  // n violations of each cause in one cycle
  task automatic cause_rounds();
    bit [31:0] v, status;
    for (int n = 1; n <= 4; n++) begin
      cfw_snoop sn[$];
      longint   made[11];
      quiet(10);
      open_snoops(n, sn);
      for (int c = 1; c <= 9; c++)
        wr(REG_COUNT + 16'(4 * c), 32'h0);
      wr(REG_IRQ_STATUS, 32'h0000_07FE);
      rd(REG_IRQ_STATUS, v);
      if (v[9:1] != 0)
        err($sformatf("IRQ_STATUS %h after a write of ones with no violation since", v));
      foreach (made[c])
        made[c] = model.stat_cause[c];

      for (int c = 1; c <= 8; c++) begin
        beat_t b;
        b = '0;
        for (int k = 0; k < n; k++)
          b[128*((c + k) % 4) +: 128] = cause_header(c, c == CAUSE_RESP_ILLEGAL ? sn[k] : null);
        adapter.push_group(b);
        adapter.push_idle(2);
      end
      fabric.push(unrecorded_snoops(n, n), 0);
      wait_scripts();
      cycles(40);

      for (int c = 1; c <= 9; c++)
        if (model.stat_cause[c] - made[c] != n)
          err($sformatf("bench: %0d violations of %s made, %0d intended", model.stat_cause[c] - made[c],
                        cause_name(c), n));
      rd(REG_IRQ_STATUS, status);
      for (int c = 1; c <= 9; c++)
        if (status[c] !== 1'b1)
          err($sformatf("IRQ_STATUS bit %0d (%s) clear after %0d violations of it in one cycle",
                        c, cause_name(c), n));
      for (int c = 1; c <= 9; c++) begin
        rd(REG_COUNT + 16'(4 * c), v);
        if (v != n)
          err($sformatf("COUNT[%0d] (%s) read %0d after %0d violations in one cycle", c, cause_name(c), v, n));
      end
      note($sformatf("counters %0d violations of each cause 1 to 9 in one cycle: IRQ_STATUS %h, every COUNT %0d",
                     n, status, n));
    end
  endtask

  // Every event source in every log queue entry. Single events move the
  // queue tail by one, so eight from one source reach all eight entries.
  task automatic log_sweep();
    bit [63:0] rows[$];
    quiet(10);
    for (int source = 0; source < 8; source++)
      for (int k = 0; k < 8; k++) begin
        beat_t b;
        b = '0;
        if (source < 4) begin
          b[128*source +: 128] = hf.cpl_denied();
          adapter.push_group(b);
        end
        else
          fabric.push(unrecorded_snoops(source - 4, 1), 0);
        wait_scripts();
        cycles(2);
      end
    cycles(30);
    read_newest_rows(64, rows);
    foreach (rows[i]) begin
      int source;
      source = 7 - i / 8;
      if (rows[i][6] !== (source >= 4) || rows[i][5:4] !== 2'(source % 4) ||
          rows[i][3:0] !== 4'(source >= 4 ? CAUSE_FABRIC_SNOOP : CAUSE_SRC_RANGE))
        err($sformatf("log row %0d from the newest %h, expected %s slot %0d", i, rows[i],
                      source >= 4 ? "outbound" : "inbound", source % 4));
    end
    model.check_log_rows(rows);
    note("log every inbound and outbound slot in each of the eight queue entries, 64 rows read back");
  endtask

  // queue drains after a LOG_INDEX write
  task automatic log_index_drain();
    bit [31:0] status_before, status_after, drops_before, drops_after;
    int        rows;
    quiet(10);
    rd(REG_LOG_STATUS, status_before);
    rd(REG_LOG_DROP + 16'(4 * CAUSE_SRC_RANGE), drops_before);
    wr(REG_LOG_INDEX, 32'h0000_0011);
    for (int i = 0; i < 24; i++) begin
      beat_t b;
      b = '0;
      b[128*(i % 4) +: 128] = hf.cpl_denied();
      adapter.push_group(b);
      adapter.push_idle(1);
    end
    wait_scripts();
    cycles(40);
    rd(REG_LOG_DROP + 16'(4 * CAUSE_SRC_RANGE), drops_after);
    rd(REG_LOG_STATUS, status_after);
    rows = int'((status_after[7:0] - status_before[7:0]) & 8'hFF);
    if (drops_after != drops_before || rows != 24)
      err($sformatf("after a LOG_INDEX write 24 spaced violations gave %0d rows and %0d drops",
                    rows, drops_after - drops_before));
    note($sformatf("log 24 spaced violations after a LOG_INDEX write and no other access: %0d rows, %0d drops",
                   rows, drops_after - drops_before));
  endtask

  // one-cause floods, rows and drops
  task automatic drop_floods();
    for (int c = 1; c <= 9; c++) begin
      cfw_snoop  sn[$];
      bit [31:0] status_before, status_after, count_before, count_after, drops_before, drops_after;
      int        beats, rows;
      quiet(10);
      beats = 240;
      if (c == CAUSE_RESP_ILLEGAL) begin
        beats = (TAGS - 32) / 4 < 64 ? (TAGS - 32) / 4 : 64;
        open_snoops(4 * beats, sn);
      end
      rd(REG_LOG_STATUS, status_before);
      rd(REG_COUNT + 16'(4 * c), count_before);
      rd(REG_LOG_DROP + 16'(4 * c), drops_before);
      for (int i = 0; i < beats; i++) begin
        if (c == CAUSE_FABRIC_SNOOP)
          fabric.push(unrecorded_snoops(0, 4), 0);
        else begin
          beat_t b;
          b = '0;
          for (int s = 0; s < 4; s++)
            b[128*s +: 128] = cause_header(c, c == CAUSE_RESP_ILLEGAL ? sn[4 * i + s] : null);
          adapter.push(b);
        end
      end
      wait_scripts();
      cycles(40);
      rd(REG_LOG_STATUS, status_after);
      rd(REG_COUNT + 16'(4 * c), count_after);
      rd(REG_LOG_DROP + 16'(4 * c), drops_after);
      rows = int'((status_after[7:0] - status_before[7:0]) & 8'hFF);
      if (count_after - count_before != 4 * beats)
        err($sformatf("COUNT[%0d] (%s) rose by %0d in a flood of %0d", c, cause_name(c),
                      count_after - count_before, 4 * beats));
      if (drops_after - drops_before != (count_after - count_before) - rows)
        err($sformatf("LOG_DROP[%0d] (%s) rose by %0d, but %0d violations left %0d rows", c, cause_name(c),
                      drops_after - drops_before, count_after - count_before, rows));
      note($sformatf("log flood of %0d %s violations at four a cycle: %0d rows, LOG_DROP rose by %0d",
                     4 * beats, cause_name(c), rows, drops_after - drops_before));
    end
  endtask

  // LOG_DROP holds at 16'hFFFF. Each beat breaks the outbound snoop rule
  // four times and the queue writes one row a cycle, so 22,000 beats drop
  // at least 65,992 entries.
  task automatic drop_saturation();
    bit [31:0] v;
    int        n;
    quiet(10);
    wr(REG_LOG_DROP + 16'(4 * CAUSE_FABRIC_SNOOP), 32'h0);
    for (int i = 0; i < 22000; i++)
      fabric.push(unrecorded_snoops(0, 4), 0);
    n = 0;
    while (fabric.script.size() > 0 && n < 300) begin
      cycles(100);
      n++;
    end
    if (fabric.script.size() > 0)
      err("bench: the fabric did not send its 22,000 beats");
    cycles(40);
    rd(REG_LOG_DROP + 16'(4 * CAUSE_FABRIC_SNOOP), v);
    if (v !== 32'h0000_FFFF)
      err($sformatf("LOG_DROP[9] read %h after at least 65,992 drops", v));
    for (int i = 0; i < 100; i++)
      fabric.push(unrecorded_snoops(0, 4), 0);
    wait_scripts();
    cycles(40);
    rd(REG_LOG_DROP + 16'(4 * CAUSE_FABRIC_SNOOP), v);
    if (v !== 32'h0000_FFFF)
      err($sformatf("LOG_DROP[9] read %h after more drops at saturation", v));
    wr(REG_LOG_DROP + 16'(4 * CAUSE_FABRIC_SNOOP), 32'h0);
    rd(REG_LOG_DROP + 16'(4 * CAUSE_FABRIC_SNOOP), v);
    if (v !== 32'h0)
      err($sformatf("LOG_DROP[9] read %h after a clearing write", v));
    note("log 22,100 beats of four unrecorded snoops: LOG_DROP[9] holds at FFFF, a write clears it");
  endtask

  // ==========================================================================
  // tables: registers, table copies, busy and refused, log, counters, IRQ
  // ==========================================================================

  task automatic test_tables();
    bit [31:0] v;
    bit [15:0] unmapped[$];

    // a commit before INIT_DONE is refused
    wr(REG_TABLE_CMD, 32'h0000_0003);
    rd(REG_STATUS, v);
    if (v[3] !== 1'b1 || v[0] !== 1'b0)
      err($sformatf("tables: STATUS %h after a commit before INIT_DONE", v));
    wr(REG_STATUS, 32'h8);
    rd(REG_STATUS, v);
    note($sformatf("tables commit before INIT_DONE refused, CMD_REFUSED cleared (STATUS %h)", v));
    wait_ready();

    // traffic before the tables are loaded is denied
    for (int i = 0; i < 6; i++) begin
      beat_t b;
      b = '0;
      for (int s = 0; s < 4; s++) begin
        hdr_t h;
        h = hf.legal_user(gen_kind_t'(G_READ + rng.below(4)));
        if (rng.chance(50))
          h[15:8] = 8'h00;
        b[128*s +: 128] = h;
      end
      adapter.push_group(b);
    end
    wait_scripts();
    cycles(20);
    note("tables traffic before loading denied (LINK and tables zero)");

    // reset values
    rd(REG_LINK, v);
    rd(REG_IRQ_ENABLE, v);
    rd(REG_LOG_INDEX, v);
    for (int i = 0; i < 4; i++)
      rd(REG_TABLE_DATA0 + 16'(4 * i), v);
    note("tables reset values of LINK, IRQ_ENABLE, LOG_INDEX and TABLE_DATA");

    // identification, unmapped addresses, ignored address bits
    rd(REG_ID, v);
    rd(16'h0001, v);
    rd(16'h0003, v);
    unmapped = '{16'h0004, 16'h0018, 16'h001C, 16'h0034, 16'h003C, 16'h0050, 16'h007C, 16'h0100, 16'h0800, 16'hFFFC};
    foreach (unmapped[i])
      rd(unmapped[i], v);
    wr(16'h0004, 32'hFFFF_FFFF);
    wr(16'h0100, 32'hFFFF_FFFF);
    rd(REG_LINK, v);
    rd(16'h0004, v);
    wr(16'h000A, 32'h1234_5678);
    rd(REG_LINK, v);
    for (int i = 0; i < 4; i++) begin
      wr(REG_TABLE_DATA0 + 16'(4 * i), 32'(rng.next()));
      rd(REG_TABLE_DATA0 + 16'(4 * i), v);
    end
    wr(REG_IRQ_ENABLE, 32'h0000_02AA);
    rd(REG_IRQ_ENABLE, v);
    wr(REG_LOG_INDEX, 32'h0000_005A);
    rd(REG_LOG_INDEX, v);
    note("tables ID, unmapped reads and writes, address bits 1:0, read-write registers");

    // every home and permission row through all four slot copies
    load_policy(1);
    for (int pass = 0; pass < 2; pass++) begin
      for (int r = 0; r < 16; r++) begin
        beat_t b;
        b = '0;
        for (int s = 0; s < 4; s++)
          b[128*s +: 128] = user_hdr(rng.below(3) == 0 ? OP_RD_SHARED :
                                     (rng.chance(50) ? OP_RD_UNIQUE : OP_EVICT_CLEAN),
                                     (r + s + pass) % 4, r);
        adapter.push_group(b);
        b = '0;
        for (int s = 0; s < 4; s++)
          b[128*s +: 128] = user_hdr(rng.chance(50) ? OP_SNP_SHARED : OP_SNP_INV, (r + pass) % 4, r);
        adapter.push_group(b);
      end
      wait_scripts();
      cycles(20);
      if (pass == 0) begin
        pol.build(rng);
        load_policy(1);
      end
    end
    note("tables every region and agent row read in all four slots, after two loads");

    // a commit read at once from the commit register in every slot
    begin
      beat_t b;
      int    r;
      r = pol.local_regions[0];
      wait_not_busy(0);
      commit_home(r / 4, pol.home_row(r / 4) ^ (64'h1 << (16 * (r % 4))), 0);
      b = '0;
      for (int s = 0; s < 4; s++)
        b[128*s +: 128] = user_hdr(OP_RD_SHARED, 0, r);
      send_checked(b, 2);
      commit_home(r / 4, pol.home_row(r / 4), 1);
      send_checked(b, 2);
      note("tables commit seen in all four slots at once and after the copies are written");
    end

    // busy and refused under a slot-0 stream of other rows
    begin
      int rg, rrow;
      rg   = pol.local_regions[0];
      rrow = rg / 4;
      wait_not_busy(1);
      wr(REG_TABLE_DATA0 + 8, 32'hFFFF_FFFF);
      for (int i = 0; i < 500; i++)
        adapter.push(stream_beat(1, rg, 4'(rng.next()) & 4'hE, 0, 1));
      cycles(20);
      wr(REG_TABLE_CMD, {23'h0, 1'b1, 8'(32'(pol.src_lo) + 1)});
      rd(REG_STATUS, v);
      wr(REG_TABLE_CMD, {23'h0, 1'b1, 8'(32'(pol.src_lo) + 2)});
      rd(REG_STATUS, v);
      note($sformatf("tables permission commit under a slot-0 stream: STATUS %h (busy, refused)", v));
      wait_scripts();
      cycles(20);
      wait_not_busy(1);
      wr(REG_STATUS, 32'h8);
      rd(REG_STATUS, v);
    end

    // log: more than 256 rows, read back across the wrap
    begin
      for (int i = 0; i < 300; i++) begin
        beat_t b;
        b = '0;
        b[128*(i % 4) +: 128] = hf.make(gen_kind_t'(G_DENY_SRC + rng.below(G_CPL_DENY - G_DENY_SRC + 1)), edge_cnt);
        adapter.push_group(b);
      end
      wait_scripts();
      cycles(40);
      note("tables 300 single violations logged, pointer wraps");
    end

    // counters: read, clear by a write, read again
    for (int c = 1; c <= 10; c++) begin
      rd(REG_COUNT + 16'(4 * c), v);
      wr(REG_COUNT + 16'(4 * c), 32'h0);
      rd(REG_COUNT + 16'(4 * c), v);
    end
    for (int c = 1; c <= 9; c++) begin
      rd(REG_LOG_DROP + 16'(4 * c), v);
      wr(REG_LOG_DROP + 16'(4 * c), 32'h0);
    end
    note("tables counters cleared by a write");

    // interrupt: enable, status, write-one-to-clear
    wr(REG_IRQ_ENABLE, 32'h0000_07FE);
    cycles(60);
    rd(REG_IRQ_STATUS, v);
    if (v[10:1] == 0)
      err("tables: IRQ_STATUS empty after violations");
    if (reg_irq !== 1'b1)
      err("tables: reg_irq low with enabled status bits set");
    wr(REG_IRQ_STATUS, v);
    cycles(60);
    rd(REG_IRQ_STATUS, v);
    if (reg_irq !== 1'b0)
      err("tables: reg_irq high after the status bits were cleared");
    begin
      beat_t b;
      b = '0;
      b[127:0] = hf.make(G_DENY_HOME, edge_cnt);
      wr(REG_IRQ_ENABLE, 32'(1 << CAUSE_HOME_MISMATCH));
      send_checked(b, 2);
      cycles(60);
      if (reg_irq !== 1'b1)
        err("tables: reg_irq low after an enabled violation");
      wr(REG_IRQ_ENABLE, 32'(1 << CAUSE_SRC_RANGE));
      cycles(60);
      if (reg_irq !== 1'b0)
        err("tables: reg_irq high with the set bit disabled");
    end
    note("tables interrupt enable, status, clear and level");

    // several violations of one cause in one cycle raise its status bit
    for (int n = 2; n <= 4; n += 2) begin
      beat_t b;
      quiet(10);
      wr(REG_IRQ_STATUS, 32'h7FE);
      b = '0;
      for (int s = 0; s < n; s++)
        b[128*s +: 128] = hf.make(G_DENY_PERM, edge_cnt);
      for (int s = 0; s < 4; s++)
        if (f_op(slot_of(b, s)) != OP_NULL && f_src(slot_of(b, s)) >= pol.src_lo + 8'd4)
          b[128*s + 15 -: 8] = pol.src_lo + 8'd4;
      send_checked(b, 2);
      cycles(40);
      rd(REG_IRQ_STATUS, v);
      note($sformatf("tables %0d permission denials in one beat set IRQ_STATUS %h", n, v));
    end

    // counts, queue entries, drops
    cause_rounds();
    log_sweep();
    log_index_drain();
    drop_floods();
    drop_saturation();

    // every address bit of both tables: rows 0 and 2^b hold distinct entries
    begin
      int rows[$];
      quiet(20);
      rows = '{0, 1, 2, 4, 8, 16, 32, 64, 128};
      wr(REG_LINK, {8'hC3, 4'h0, 2'd2, 2'd1, 8'hFF, 8'h00});
      wr(REG_TABLE_DATA0 + 4, 32'h0);
      wr(REG_TABLE_DATA0 + 8, 32'h0);
      wr(REG_TABLE_DATA0 + 12, 32'h0);
      foreach (rows[i]) begin
        wr(REG_TABLE_DATA0, {16'h0, 8'(i * 3), 5'(i), 2'd1, 1'b1});
        wait_not_busy(0);
        wr(REG_TABLE_CMD, {23'h0, 1'b0, 8'(rows[i])});
        wr(REG_TABLE_DATA0, 32'h1 << (4 * i));
        wait_not_busy(1);
        wr(REG_TABLE_CMD, {23'h0, 1'b1, 8'(rows[i])});
      end
      cycles(20);
      for (int k = 0; k < 3; k++)
        foreach (rows[i]) begin
          beat_t b;
          b = '0;
          for (int s = 0; s < 4; s++) begin
            hdr_t h;
            int   j;
            j = (s == k) ? i : (i + s + k + 1) % rows.size();
            h = hf.user(0, OP_RD_SHARED, 0, 0, 4 * rows[i]);
            h[15:8] = 8'(rows[j]);
            b[128*s +: 128] = h;
          end
          adapter.push(b);
        end
      wait_scripts();
      cycles(20);
      note("tables rows 0 and every power of two in both tables hold distinct entries, read in all four slots");
    end

    // core reset clears the tables
    core_reset_assert();
    cycles(10);
    core_reset_release();
    wait_ready();
    wr(REG_LINK, pol.link);
    cycles(20);
    for (int i = 0; i < 4; i++) begin
      beat_t b;
      b = '0;
      for (int s = 0; s < 4; s++)
        b[128*s +: 128] = hf.legal_user(gen_kind_t'(G_READ + rng.below(4)));
      send_checked(b, 2);
      for (int s = 0; s < 4; s++)
        if (out_slot(last_m(), s)[5] !== 1'b1)
          err("tables: a header passed with the home table cleared");
    end
    for (int r = 0; r < 4; r++)
      commit_home(r, pol.home_row(r), 0);
    cycles(20);
    for (int i = 0; i < 4; i++) begin
      beat_t b;
      b = '0;
      for (int s = 0; s < 4; s++)
        b[128*s +: 128] = hf.legal_user(gen_kind_t'(G_READ + rng.below(4)));
      send_checked(b, 2);
    end
    note("tables core reset clears both tables: REGION_INVALID, then PERM_DENIED with the home rows reloaded");
    end_checks(24);
  endtask

  // ==========================================================================
  // tags: short mixed run for the TRACKER_TAGS builds outside sign-off
  // ==========================================================================

  task automatic test_tags();
    load_policy(0);
    weights_all_causes(7);
    adapter.mode     = 1;
    fabric.mode      = 1;
    fabric.snoop_pct = 30;
    for (int i = 0; i < 4; i++) begin
      cycles(300);
      fabric.push(fabric_bad_snoops(), 0);
    end
    note($sformatf("tags mixed traffic at TRACKER_TAGS %0d with %0d tracker banks", TAGS, fabric.banks));
    end_checks(8);
  endtask
