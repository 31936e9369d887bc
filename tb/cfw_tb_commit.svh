// ============================================================================
// cfw_tb_commit.svh : how long a second table commit waits
// ============================================================================

  localparam int COMMIT_IDLE_TRIALS     = 8;
  localparam int COMMIT_WORKLOAD_TRIALS = 16;
  localparam int COMMIT_STREAM_BOUND    = 5000;
  localparam int COMMIT_ACK_LIMIT       = 6;
  localparam int COMMIT_POLL_LIMIT      = 40;

  // core edge at which reg_ack last rose
  longint ack_rise_edge = 0;

  always @(posedge reg_ack)
    ack_rise_edge = edge_cnt;

  // figures of one part
  int commit_trials;
  int commit_accept_min;
  int commit_accept_max;
  int commit_free_max;
  int commit_busy_reads;

  // ==========================================================================
  // Register steps
  // ==========================================================================

  function automatic bit [127:0] policy_row(int table_sel, int index);
    if (table_sel == 0)
      return {64'h0, pol.home_row(index)};
    return pol.agent_perm[index];
  endfunction

  function automatic int policy_row_number(int table_sel, int index);
    return table_sel == 0 ? index : int'(pol.src_lo) + index;
  endfunction

  task automatic write_table_data(int table_sel, bit [127:0] value);
    for (int i = 0; i < (table_sel ? 4 : 2); i++)
      wr(REG_TABLE_DATA0 + 16'(4 * i), value[32*i +: 32]);
  endtask

  task automatic issue_commit(int table_sel, int row);
    wr(REG_TABLE_CMD, {23'h0, 1'(table_sel), 8'(row)});
    if (last_ack_wait > COMMIT_ACK_LIMIT)
      err($sformatf("TABLE_CMD for table %0d acknowledged after %0d clk_reg cycles", table_sel, last_ack_wait));
  endtask

  // Cycles from edge start until every slot has sampled a beat that leaves
  // its copy free, taken from the model's record of the inbound stream.
  function automatic int copy_free_cycles(int table_sel, int row, longint start);
    int worst;
    worst = 0;
    for (int s = 0; s < 4; s++) begin
      longint m;
      m = start;
      while (m < edge_cnt - IN_OBS && model.slot_reads_other(m, s, table_sel, row))
        m++;
      if (m >= edge_cnt - IN_OBS)
        return -1;
      if (int'(m - start) > worst)
        worst = int'(m - start);
    end
    return worst;
  endfunction

  // ==========================================================================
  // One commit, then a second as soon as STATUS shows the table free
  // ==========================================================================

  task automatic commit_pair(int table_sel, int index);
    bit [31:0] v;
    longint    first_ack;
    int        row, polls, accept, free;

    row = policy_row_number(table_sel, index);
    wait_not_busy(table_sel);
    write_table_data(table_sel, policy_row(table_sel, index));
    issue_commit(table_sel, row);
    first_ack = ack_rise_edge;

    polls = 0;
    do begin
      rd(REG_STATUS, v);
      polls++;
      if (v[1 + table_sel] === 1'b1)
        commit_busy_reads++;
    end while (v[1 + table_sel] !== 1'b0 && polls < COMMIT_POLL_LIMIT);
    if (v[1 + table_sel] !== 1'b0) begin
      err($sformatf("table %0d row %0d still busy after %0d STATUS reads", table_sel, row, polls));
      return;
    end

    issue_commit(table_sel, row);
    accept = int'(ack_rise_edge - first_ack);
    rd(REG_STATUS, v);
    if (v[3] !== 1'b0)
      err($sformatf("table %0d row %0d: second commit refused after STATUS showed the table free", table_sel, row));

    free = copy_free_cycles(table_sel, row, first_ack);
    if (free < 0)
      err($sformatf("table %0d row %0d: no free cycle of every copy in the record", table_sel, row));
    commit_trials++;
    if (accept < commit_accept_min)
      commit_accept_min = accept;
    if (accept > commit_accept_max)
      commit_accept_max = accept;
    if (free > commit_free_max)
      commit_free_max = free;
  endtask

  task automatic commit_pairs(int trials);
    commit_trials     = 0;
    commit_accept_min = 1 << 30;
    commit_accept_max = 0;
    commit_free_max   = 0;
    commit_busy_reads = 0;
    for (int i = 0; i < trials; i++)
      commit_pair(i % 2, (i / 2) % 4);
  endtask

  // ==========================================================================
  // Four reads a beat, every slot on another row of both tables
  // ==========================================================================

  task automatic commit_stream();
    int         agent, held_region, home_row, refused, accepted, polls;
    int         other_regions[$];
    bit [63:0]  home_value;
    bit [31:0]  v;
    longint     first_ack, stream_end, release_cycles;
    beat_t      b;

    // Agent 3's permission row and the home row of one local region are
    // committed. The stream reads as agent 0 from local regions of the other
    // home rows, so every slot reads another row of both tables.
    agent       = 3;
    held_region = pol.local_regions[0];
    home_row    = held_region / 4;
    foreach (pol.local_regions[i])
      if (pol.local_regions[i] / 4 != home_row)
        other_regions.push_back(pol.local_regions[i]);

    quiet(20);
    wait_not_busy(0);
    wait_not_busy(1);
    for (int i = 0; i < COMMIT_STREAM_BOUND + 1500; i++) begin
      b = '0;
      for (int s = 0; s < 4; s++)
        b[128*s +: 128] = user_hdr(OP_RD_SHARED, 0, other_regions[(i + s) % other_regions.size()]);
      adapter.push(b);
    end
    cycles(30);

    // first commits: agent 3's row inverted, the held region invalid
    write_table_data(1, ~pol.agent_perm[agent]);
    issue_commit(1, int'(pol.src_lo) + agent);
    first_ack  = ack_rise_edge;
    home_value = pol.home_row(home_row);
    home_value[16 * (held_region % 4)] = 1'b0;
    write_table_data(0, {64'h0, home_value});
    issue_commit(0, home_row);

    // second commits restore both rows, retried while the stream lasts
    refused  = 0;
    accepted = 0;
    while (edge_cnt < first_ack + COMMIT_STREAM_BOUND) begin
      for (int t = 1; t >= 0; t--) begin
        write_table_data(t, policy_row(t, t ? agent : home_row));
        issue_commit(t, policy_row_number(t, t ? agent : home_row));
        rd(REG_STATUS, v);
        if (v[2:1] !== 2'b11)
          err($sformatf("STATUS busy bits %b under a stream of other rows in every slot", v[2:1]));
        if (v[3] === 1'b1)
          refused++;
        else
          accepted++;
        wr(REG_STATUS, 32'h8);
      end
    end
    if (accepted != 0)
      err($sformatf("%0d second commits accepted under a stream of other rows in every slot", accepted));

    // The stream is cut a quarter period after an edge, so the beat sampled
    // at that edge is its last.
    @(posedge clk_core);
    #(period_ns * 0.25);
    adapter.flush();
    stream_end = edge_cnt;

    polls = 0;
    do begin
      rd(REG_STATUS, v);
      polls++;
    end while (v[2:1] !== 2'b00 && polls < COMMIT_POLL_LIMIT);
    if (v[2:1] !== 2'b00)
      err($sformatf("STATUS busy bits %b after the stream ended", v[2:1]));
    release_cycles = ack_rise_edge - stream_end;

    // refused commits changed nothing
    b = '0;
    for (int s = 0; s < 4; s++)
      b[128*s +: 128] = s < 2 ? user_hdr(OP_RD_SHARED, 0, held_region)
                              : user_hdr(OP_RD_SHARED, agent, other_regions[0]);
    send_checked(b, 2);
    for (int s = 0; s < 4; s++)
      if (out_slot(last_m(), s)[5] !== (s < 2 ? 1'b1 : pol.allowed(agent, other_regions[0], 0)))
        err($sformatf("slot %0d: a refused commit changed the row it named", s));

    // the retries now go through
    for (int t = 1; t >= 0; t--) begin
      write_table_data(t, policy_row(t, t ? agent : home_row));
      issue_commit(t, policy_row_number(t, t ? agent : home_row));
      rd(REG_STATUS, v);
      if (v[3] !== 1'b0)
        err($sformatf("table %0d: second commit refused after the stream ended", t));
    end
    send_checked(b, 2);
    for (int s = 0; s < 4; s++)
      if (out_slot(last_m(), s)[5] !== (s < 2 ? 1'b0 : !pol.allowed(agent, other_regions[0], 0)))
        err($sformatf("slot %0d: the second commit is not in force", s));

    note($sformatf("four reads a beat on other rows: %0d retries refused in %0d cycles, %0d accepted, both tables free at the STATUS read %0d of %0d cycles after the last beat",
                   refused, COMMIT_STREAM_BOUND, accepted, polls, release_cycles));
    $display("FIGURE commit_wait_stream_bound_cycles %0d", COMMIT_STREAM_BOUND);
    $display("FIGURE commit_wait_stream_refused %0d", refused);
    $display("FIGURE commit_wait_stream_accepted %0d", accepted);
    $display("FIGURE commit_wait_stream_release_cycles %0d", release_cycles);
  endtask

  // ==========================================================================
  // commit_wait: idle link, sustained workload, four-read stream
  // ==========================================================================

  task automatic test_commit_wait();
    load_policy(0);

    commit_pairs(COMMIT_IDLE_TRIALS);
    note($sformatf("idle link: %0d commit pairs, second accepted %0d to %0d cycles after the first reg_ack, %0d busy reads",
                   commit_trials, commit_accept_min, commit_accept_max, commit_busy_reads));
    $display("FIGURE commit_wait_idle_accept_min_cycles %0d", commit_accept_min);
    $display("FIGURE commit_wait_idle_accept_max_cycles %0d", commit_accept_max);

    adapter.set_weights_legal();
    adapter.mode     = 2;
    fabric.mode      = 2;
    fabric.null_pct  = 0;
    fabric.snoop_pct = 12;
    fabric.dp_pct    = 20;
    cycles(300);
    commit_pairs(COMMIT_WORKLOAD_TRIALS);
    note($sformatf("workload: %0d commit pairs, second accepted %0d to %0d cycles after the first reg_ack, %0d busy reads, every copy free within %0d cycles of the reg_ack",
                   commit_trials, commit_accept_min, commit_accept_max, commit_busy_reads, commit_free_max));
    $display("FIGURE commit_wait_workload_accept_min_cycles %0d", commit_accept_min);
    $display("FIGURE commit_wait_workload_accept_max_cycles %0d", commit_accept_max);
    $display("FIGURE commit_wait_workload_busy_reads %0d", commit_busy_reads);
    $display("FIGURE commit_wait_workload_free_max_cycles %0d", commit_free_max);
    quiet(40);

    commit_stream();
    end_checks(8);
  endtask

  initial begin wait (go); if (test_name == "commit_wait") begin test_commit_wait(); finish_bench(); end end
