// ============================================================================
// cfw_ref_model.sv : reference model and scoreboard of the firewall
// ============================================================================

`timescale 1ns/1ps

package cfw_ref_pkg;

  typedef logic [127:0] hdr_t;
  typedef logic [511:0] beat_t;

  // ==========================================================================
  // Constants of the specification
  // ==========================================================================

  localparam int IN_LATENCY      = 7;
  localparam int OUT_LATENCY     = 4;

  // The bench reads outputs just after the edge that drives them, so a value
  // that appears at edge k (is there when the receiver samples at k) is read
  // at index k-1. Inputs are indexed by the edge that samples them.
  localparam int IN_OBS          = IN_LATENCY - 1;
  localparam int OUT_OBS         = OUT_LATENCY - 1;
  localparam int CPL_DEPTH       = 16;
  localparam int LOG_QUEUE_DEPTH = 8;
  localparam int INIT_CYCLES     = 256;
  localparam int INITIAL_CREDITS = 6;
  localparam int SPARE_CREDITS   = 4;

  localparam bit [3:0] OP_NULL        = 4'h0;
  localparam bit [3:0] OP_RD_SHARED   = 4'h1;
  localparam bit [3:0] OP_RD_UNIQUE   = 4'h2;
  localparam bit [3:0] OP_WR_LINE     = 4'h3;
  localparam bit [3:0] OP_WB_DIRTY    = 4'h4;
  localparam bit [3:0] OP_EVICT_CLEAN = 4'h5;
  localparam bit [3:0] OP_SNP_SHARED  = 4'h6;
  localparam bit [3:0] OP_SNP_INV     = 4'h7;
  localparam bit [3:0] OP_SNP_RESP    = 4'h8;
  localparam bit [3:0] OP_COMP        = 4'h9;
  localparam bit [3:0] OP_COMP_DATA   = 4'hA;
  localparam bit [3:0] OP_COMP_ERR    = 4'hB;
  localparam bit [3:0] OP_CREDIT      = 4'hC;

  localparam int CAUSE_SRC_RANGE       = 1;
  localparam int CAUSE_ADDR_RANGE      = 2;
  localparam int CAUSE_REGION_INVALID  = 3;
  localparam int CAUSE_HOME_MISMATCH   = 4;
  localparam int CAUSE_PERM_DENIED     = 5;
  localparam int CAUSE_RESP_UNEXPECTED = 6;
  localparam int CAUSE_RESP_ILLEGAL    = 7;
  localparam int CAUSE_MALFORMED       = 8;
  localparam int CAUSE_FABRIC_SNOOP    = 9;
  localparam int CAUSE_CPL_LOST        = 10;

  localparam int CLASS_NULL     = 0;
  localparam int CLASS_REQUEST  = 1;
  localparam int CLASS_WB       = 2;
  localparam int CLASS_SNOOP    = 3;
  localparam int CLASS_RESPONSE = 4;
  localparam int CLASS_CPL      = 5;
  localparam int CLASS_RESERVED = 6;

  localparam bit [15:0] REG_ID          = 16'h000;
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
  localparam bit [15:0] REG_LOG_DROP    = 16'h0C0;
  localparam bit [31:0] ID_VALUE        = 32'h4346_5701;

  // ==========================================================================
  // Bounds the specification leaves open (bench assumptions, see README)
  // ==========================================================================

  // a queued header is in the queue at most this many cycles after its
  // inbound beat was sampled
  localparam int PUSH_MAX        = 12;
  // a violation shows in a counter or status bit within this many cycles
  localparam int EVENT_LATENCY   = 12;
  // a log row is written within this many cycles unless the queue is full
  localparam int LOG_LATENCY     = 24;
  // reg_irq follows a status or enable change within this many core cycles
  localparam int IRQ_SETTLE      = 40;
  // the first initial credit comes within this many cycles of reset release
  localparam int CREDIT_START    = 8;
  // fdi_rx_ready rises within this window after the first initial credit
  localparam int READY_MIN       = INIT_CYCLES - 6;
  localparam int READY_MAX       = INIT_CYCLES + 12;
  // a commit's register is free this many cycles after its copies could write
  localparam int BUSY_TAIL       = 8;
  // a queued header leaves no earlier than this after its denial was sampled,
  // and fdi_tx is judged this many cycles late so that the denial is known
  localparam int CPL_MIN         = 3;
  localparam int OUT_DEFER       = IN_OBS - CPL_MIN + 1;
  // tracker offset: a response sampled at n meets the record of a snoop
  // sampled at n+2; snoops sampled at n and n+1 fall in the stale window
  localparam int K_MIN           = -2;
  localparam int K_MAX           = -2;
  localparam int K_COUNT         = K_MAX - K_MIN + 1;
  // register reads are judged after every beat sampled before them resolved
  localparam int READ_DEFER      = 12;
  localparam longint NEVER       = 64'h3fff_ffff_ffff_ffff;

  // ==========================================================================
  // Header fields
  // ==========================================================================

  function automatic hdr_t slot_of(beat_t b, int s);
    return b[128*s +: 128];
  endfunction

  function automatic bit [3:0] f_op(hdr_t h);
    return h[3:0];
  endfunction

  function automatic bit f_dp(hdr_t h);
    return h[4];
  endfunction

  function automatic bit [7:0] f_src(hdr_t h);
    return h[15:8];
  endfunction

  function automatic bit [7:0] f_dst(hdr_t h);
    return h[23:16];
  endfunction

  function automatic bit [9:0] f_tag(hdr_t h);
    return h[33:24];
  endfunction

  function automatic bit [3:0] f_state(hdr_t h);
    return h[37:34];
  endfunction

  function automatic bit [63:0] f_addr(hdr_t h);
    return h[127:64];
  endfunction

  function automatic bit [9:0] f_region(hdr_t h);
    return h[101:92];
  endfunction

  function automatic bit f_addr_high(hdr_t h);
    return |h[127:102];
  endfunction

  function automatic bit [57:0] f_line(hdr_t h);
    return h[127:70];
  endfunction

  function automatic hdr_t make_hdr(bit [3:0] op, bit dp, bit [7:0] src, bit [7:0] dst,
                                    bit [9:0] tag, bit [3:0] state, bit [63:0] addr);
    hdr_t h;
    h         = '0;
    h[3:0]    = op;
    h[4]      = dp;
    h[15:8]   = src;
    h[23:16]  = dst;
    h[33:24]  = tag;
    h[37:34]  = state;
    h[127:64] = addr;
    return h;
  endfunction

  function automatic int op_class(bit [3:0] op);
    case (op)
      OP_NULL:                                return CLASS_NULL;
      OP_RD_SHARED, OP_RD_UNIQUE, OP_WR_LINE: return CLASS_REQUEST;
      OP_WB_DIRTY, OP_EVICT_CLEAN:            return CLASS_WB;
      OP_SNP_SHARED, OP_SNP_INV:              return CLASS_SNOOP;
      OP_SNP_RESP:                            return CLASS_RESPONSE;
      OP_COMP, OP_COMP_DATA, OP_COMP_ERR, OP_CREDIT: return CLASS_CPL;
      default:                                return CLASS_RESERVED;
    endcase
  endfunction

  // data beat of the opcode table: 0 never, 1 always; the rest take dp
  function automatic bit op_has_data(bit [3:0] op);
    return op == OP_WR_LINE || op == OP_WB_DIRTY || op == OP_COMP_DATA;
  endfunction

  function automatic bit is_malformed(hdr_t h);
    bit [3:0] op;
    op = f_op(h);
    if (op == OP_NULL || op == OP_SNP_RESP)
      return 0;
    if (op_class(op) == CLASS_RESERVED)
      return 1;
    return f_dp(h) != op_has_data(op);
  endfunction

  // a header announces a data beat from its dp bit alone
  function automatic bit announces_data(hdr_t h);
    return f_op(h) != OP_NULL && f_dp(h);
  endfunction

  function automatic int data_count(beat_t b);
    int n;
    n = 0;
    for (int s = 0; s < 4; s++)
      if (announces_data(slot_of(b, s)))
        n++;
    return n;
  endfunction

  function automatic int perm_bit_of(bit [3:0] op);
    case (op)
      OP_RD_SHARED:                 return 0;
      OP_RD_UNIQUE, OP_WR_LINE:     return 1;
      OP_WB_DIRTY, OP_EVICT_CLEAN:  return 2;
      default:                      return 3;
    endcase
  endfunction

  function automatic string hdr_str(hdr_t h);
    return $sformatf("op=%h dp=%0d disc=%0d src=%h dst=%h tag=%h st=%h addr=%h",
                     f_op(h), f_dp(h), h[5], f_src(h), f_dst(h), f_tag(h), f_state(h), f_addr(h));
  endfunction

  function automatic string cause_name(int c);
    case (c)
      0:                     return "PASS";
      CAUSE_SRC_RANGE:       return "SRC_RANGE";
      CAUSE_ADDR_RANGE:      return "ADDR_RANGE";
      CAUSE_REGION_INVALID:  return "REGION_INVALID";
      CAUSE_HOME_MISMATCH:   return "HOME_MISMATCH";
      CAUSE_PERM_DENIED:     return "PERM_DENIED";
      CAUSE_RESP_UNEXPECTED: return "RESP_UNEXPECTED";
      CAUSE_RESP_ILLEGAL:    return "RESP_ILLEGAL";
      CAUSE_MALFORMED:       return "MALFORMED";
      CAUSE_FABRIC_SNOOP:    return "FABRIC_SNOOP";
      CAUSE_CPL_LOST:        return "CPL_LOST";
      default:               return "?";
    endcase
  endfunction

  // ==========================================================================
  // Link configuration
  // ==========================================================================

  typedef struct packed {
    bit [7:0] src_lo;
    bit [7:0] src_hi;
    bit [1:0] local_die;
    bit [1:0] peer_die;
    bit [7:0] cpl_src;
  } link_t;

  function automatic link_t link_of(bit [31:0] v);
    link_t l;
    l.src_lo    = v[7:0];
    l.src_hi    = v[15:8];
    l.local_die = v[17:16];
    l.peer_die  = v[19:18];
    l.cpl_src   = v[31:24];
    return l;
  endfunction

  // ==========================================================================
  // One verdict outcome of a header beat
  // ==========================================================================

  class cfw_alt;
    int          k_index;
    int          combo;
    beat_t       out;
    bit [3:0]    zero;
    int          cause  [4];
    int          push   [4];
    hdr_t        cpl    [4];
    bit [3:0]    clear;
    bit [9:0]    clear_tag [4];
    bit [3:0]    legal_user;
  endclass

  // a header beat and the data beats that it announces
  class cfw_group;
    longint      m;
    beat_t       hdr;
    cfw_alt      alts[$];
    int          data_slot[$];
    bit          resolved;
    bit          failed;
  endclass

  // ==========================================================================
  // Snoop tracker under one pipeline offset
  // ==========================================================================

  class cfw_tracker;
    int          k;
    int          tags;
    bit          valid    [1024];
    bit [57:0]   line     [1024];
    bit [3:0]    mask     [1024];
    longint      last_rec [1024];
    longint      pend_t[$];
    int          pend_tag[$];
    bit [57:0]   pend_line[$];
    bit [3:0]    pend_mask[$];

    function new(int k_, int tags_);
      k    = k_;
      tags = tags_;
      clear_all();
    endfunction

    function void clear_all();
      for (int t = 0; t < 1024; t++) begin
        valid[t]    = 0;
        last_rec[t] = -1000;
      end
      pend_t.delete();
      pend_tag.delete();
      pend_line.delete();
      pend_mask.delete();
    endfunction

    // an outbound record of sample cycle n meets the verdict of sample n+k
    function void add_record(longint n, int tag, bit [57:0] l, bit [3:0] msk);
      pend_t.push_back(n + k);
      pend_tag.push_back(tag);
      pend_line.push_back(l);
      pend_mask.push_back(msk);
    endfunction

    function void apply_before(longint m);
      while (pend_t.size() > 0 && pend_t[0] < m) begin
        int t;
        t           = pend_tag[0];
        valid[t]    = 1;
        line[t]     = pend_line[0];
        mask[t]     = pend_mask[0];
        last_rec[t] = pend_t[0];
        void'(pend_t.pop_front());
        void'(pend_tag.pop_front());
        void'(pend_line.pop_front());
        void'(pend_mask.pop_front());
      end
    endfunction

    function bit outstanding(int t, longint m);
      if (t >= tags)
        return 0;
      if (!valid[t])
        return 0;
      if (last_rec[t] == m - 1 || last_rec[t] == m - 2)
        return 0;
      return 1;
    endfunction
  endclass

  // ==========================================================================
  // Expected completion queue entry
  // ==========================================================================

  class cfw_cpl;
    hdr_t        hdr;
    longint      m;
    int          status;    // 0 pending, 1 emerged, 2 lost, 3 never queued
    longint      e;
    bit          optional;
    bit          never_full;
  endclass

  // ==========================================================================
  // Expected violation log entry
  // ==========================================================================

  class cfw_log_entry;
    longint      t;
    bit [15:0]   causes;
    int          slot;
    bit          outbound;
    bit [3:0]    op;
    bit [7:0]    src;
    bit [9:0]    tag;
    bit [33:0]   line;
    bit          drop_ok;
    bit          optional;

    function bit row_matches(bit [63:0] row);
      if (!causes[row[3:0]])        return 0;
      if (row[5:4] != slot[1:0])    return 0;
      if (row[6] != outbound)       return 0;
      if (row[11:8] != op)          return 0;
      if (row[19:12] != src)        return 0;
      if (row[29:20] != tag)        return 0;
      if (row[63:30] != line)       return 0;
      return 1;
    endfunction

    function string str();
      return $sformatf("causes=%h slot=%0d out=%0d op=%h src=%h tag=%h line=%h (t=%0d)",
                       causes, slot, outbound, op, src, tag, line, t);
    endfunction
  endclass

  // ==========================================================================
  // Table commit record
  // ==========================================================================

  class cfw_commit;
    int          table_sel;
    int          row;
    bit [127:0]  old_value;
    bit [127:0]  new_value;
    longint      req_cyc;
    longint      ack_cyc;
  endclass

  // register read waiting for its beats to resolve
  class cfw_read;
    bit [15:0]   addr;
    bit [31:0]   value;
    longint      req_cyc;
    longint      ack_cyc;
  endclass

  // ==========================================================================
  // Model
  // ==========================================================================

  class cfw_model;

    int          tags;
    int          banks;
    int          errors;
    int          verbose;
    longint      cyc;

    // --- statistics ---
    longint      stat_in_beats;
    longint      stat_out_beats;
    longint      stat_created_beats;
    longint      stat_merged;
    longint      stat_headers;
    longint      stat_header_beats;
    longint      stat_in_checked;
    longint      stat_out_checked;
    longint      stat_cause[11];
    longint      stat_withheld;
    longint      stat_lost;

    // --- reset ---
    bit          in_reset;
    longint      rst_first_edge;
    longint      rst_release_edge;
    longint      skip_obs_edge;
    bit          any_reset_seen;

    // --- policy ---
    bit [15:0]   home[1024];
    bit [127:0]  perm[256];
    cfw_commit   commits[$];
    bit [31:0]   link_value;
    longint      link_req[$];
    longint      link_ack[$];
    bit [31:0]   link_hist[$];

    // --- tracker candidates ---
    cfw_tracker  trk[K_COUNT];
    bit          k_alive[K_COUNT];

    // --- inbound ---
    bit          in_acc  [16];
    beat_t       in_data [16];
    int          in_kind [16];     // 0 none, 1 header, 2 data
    cfw_group    in_grp  [16];
    int          in_didx [16];
    int          in_owe;
    cfw_group    in_cur;
    bit          ready_prev;
    bit          ready_risen;
    longint      ready_rise_edge;
    beat_t       ftx_last;
    bit          ftx_have_last;

    // --- inbound beat history for busy ---
    int          hist_kind[longint];
    bit [43:0]   hist_home[longint];
    bit [35:0]   hist_perm[longint];

    // --- outbound ---
    bit          out_acc  [16];
    beat_t       out_data [16];
    int          out_kind [16];
    bit          out_owe_at [16];
    int          out_owe;
    bit          obs_v    [16];
    beat_t       obs_d    [16];
    bit          obs_rst  [16];
    bit          obs_skip [16];
    beat_t       dtx_last;
    bit          dtx_have_last;

    // --- completion queue ---
    cfw_cpl      cq[$];
    int          cq_head;

    // --- credits ---
    bit          credit_started;
    longint      credit_first;
    int          pool;
    bit          owed_clear;
    longint      edge_e[$];
    bit          edge_beat[$];
    bit          edge_known[$];
    bit          edge_withheld[$];
    int          edge_held[$];
    bit          queue_possible[longint];
    bit          queue_sure[longint];
    bit [5:0]    rule_states;
    longint      last_rule_edge;
    int          kept_first;
    int          kept_last;
    bit          credit_late_flagged;

    // --- events and log ---
    longint      ev_m[$];
    int          ev_c[$];
    bit          ev_def[$];
    longint      cnt_clr_lo [11];
    longint      cnt_clr_hi [11];
    longint      irq_clr_lo [11];
    longint      irq_clr_hi [11];
    longint      first_def_after_clr [11];
    longint      last_any [11];
    bit          counters_cleared;
    cfw_log_entry log_in[$];
    cfw_log_entry log_out[$];
    longint      log_times[$];
    int          log_final_in;
    int          log_final_out;
    int          log_final_drops;

    // --- registers ---
    bit [31:0]   table_data[4];
    bit [3:0]    table_data_known;
    bit [31:0]   irq_enable;
    bit          irq_enable_known;
    longint      irq_enable_req;
    longint      irq_enable_ack;
    bit          cmd_refused;
    bit [7:0]    log_index;
    bit          busy_known_clear[2];
    cfw_commit   last_commit[2];
    cfw_commit   pending_commit;
    cfw_read     reads[$];
    longint      irq_obs_t[$];
    bit          irq_obs_v[$];
    bit          irq_check_hold;

    function new(int tags_);
      tags    = tags_;
      banks   = (tags_ + 127) / 128;
      if (banks < 2)
        banks = 2;
      errors  = 0;
      verbose = 0;
      cyc     = 0;
      for (int i = 0; i < K_COUNT; i++) begin
        trk[i]     = new(K_MIN + i, tags_);
        k_alive[i] = 1;
      end
      stat_in_beats      = 0;
      stat_out_beats     = 0;
      stat_created_beats = 0;
      stat_merged        = 0;
      stat_headers       = 0;
      stat_header_beats  = 0;
      stat_in_checked    = 0;
      stat_out_checked   = 0;
      stat_withheld      = 0;
      stat_lost          = 0;
      for (int c = 0; c < 11; c++)
        stat_cause[c] = 0;
      any_reset_seen   = 0;
      skip_obs_edge    = -1;
      in_reset         = 0;
      rst_first_edge   = 0;
      rst_release_edge = 0;
      irq_check_hold   = 0;
      clear_state(0);
    endfunction

    function void fail(string msg);
      errors++;
      $error("cycle %0d: %s", cyc, msg);
    endfunction

    // ========================================================================
    // Reset
    // ========================================================================

    function void clear_state(longint e);
      for (int i = 0; i < 1024; i++)
        home[i] = '0;
      for (int i = 0; i < 256; i++)
        perm[i] = '0;
      commits.delete();
      link_value = '0;
      link_req.delete();
      link_ack.delete();
      link_hist.delete();
      link_req.push_back(-1);
      link_ack.push_back(-1);
      link_hist.push_back(32'h0);
      foreach (trk[i])
        trk[i].clear_all();
      for (int i = 0; i < 16; i++) begin
        in_acc[i]     = 0;
        in_kind[i]    = 0;
        in_grp[i]     = null;
        out_acc[i]    = 0;
        out_kind[i]   = 0;
        out_owe_at[i] = 0;
        obs_v[i]      = 0;
        obs_rst[i]    = 1;
        obs_skip[i]   = 1;
      end
      in_owe        = 0;
      in_cur        = null;
      ready_prev    = 0;
      ready_risen   = 0;
      ready_rise_edge = -1;
      ftx_have_last = 0;
      out_owe       = 0;
      dtx_have_last = 0;
      cq.delete();
      cq_head       = 0;
      credit_started = 0;
      credit_first   = -1;
      pool           = 0;
      owed_clear     = 0;
      credit_late_flagged = 0;
      edge_e.delete();
      edge_beat.delete();
      edge_known.delete();
      edge_withheld.delete();
      edge_held.delete();
      queue_possible.delete();
      queue_sure.delete();
      rule_states    = '1;
      last_rule_edge = -1;
      kept_first     = -1;
      kept_last      = -1;
      ev_m.delete();
      ev_c.delete();
      ev_def.delete();
      for (int c = 0; c < 11; c++) begin
        cnt_clr_lo[c] = e;
        cnt_clr_hi[c] = e;
        irq_clr_lo[c] = e;
        irq_clr_hi[c] = e;
        first_def_after_clr[c] = 64'h3fff_ffff_ffff_ffff;
        last_any[c] = -1000;
      end
      counters_cleared = 0;
      log_in.delete();
      log_out.delete();
      log_times.delete();
      log_final_in    = 0;
      log_final_out   = 0;
      log_final_drops = 0;
      table_data_known = 4'hf;
      for (int i = 0; i < 4; i++)
        table_data[i] = '0;
      irq_enable       = '0;
      irq_enable_known = 1;
      irq_enable_req   = e;
      irq_enable_ack   = e;
      cmd_refused      = 0;
      log_index        = '0;
      busy_known_clear[0] = 1;
      busy_known_clear[1] = 1;
      last_commit[0] = null;
      last_commit[1] = null;
      hist_kind.delete();
      hist_home.delete();
      hist_perm.delete();
    endfunction

    // rst_core_n fell after edge last_edge; obs_pending when the observation
    // of that edge has not been made yet
    function void core_reset_assert(longint last_edge, bit obs_pending);
      any_reset_seen   = 1;
      in_reset         = 1;
      rst_first_edge   = last_edge + 1;
      rst_release_edge = 64'h3fff_ffff_ffff_ffff;
      skip_obs_edge    = obs_pending ? last_edge : -1;
      reads.delete();
      irq_obs_t.delete();
      irq_obs_v.delete();
      clear_state(last_edge);
    endfunction

    // rst_core_n rose after edge last_edge
    function void core_reset_release(longint last_edge);
      rst_release_edge = last_edge + 1;
      for (int c = 0; c < 11; c++) begin
        cnt_clr_hi[c] = rst_release_edge;
        irq_clr_hi[c] = rst_release_edge;
      end
      irq_enable_ack = rst_release_edge;
    endfunction

    function bit edge_in_reset(longint e);
      return any_reset_seen && e >= rst_first_edge && e < rst_release_edge;
    endfunction

    // ========================================================================
    // Policy lookups
    // ========================================================================

    // value of a table row seen by a beat sampled at m: old, new, both
    function void row_value(int table_sel, int row, longint m,
                            output bit [127:0] v0, output bit [127:0] v1, output bit amb);
      bit [127:0] cur;
      cur = (table_sel == 0) ? {64'h0, home[4*row+3], home[4*row+2], home[4*row+1], home[4*row]}
                             : perm[row];
      v0  = cur;
      v1  = cur;
      amb = 0;
      for (int i = commits.size() - 1; i >= 0; i--) begin
        if (commits[i].table_sel != table_sel || commits[i].row != row)
          continue;
        if (m <= commits[i].req_cyc) begin
          v0 = commits[i].old_value;
          v1 = commits[i].old_value;
          amb = 0;
          continue;
        end
        if (m > commits[i].ack_cyc)
          break;
        v0  = commits[i].old_value;
        amb = 1;
        break;
      end
    endfunction

    function bit [31:0] link_at(longint m);
      for (int i = link_hist.size() - 1; i >= 0; i--) begin
        if (m > link_ack[i])
          return link_hist[i];
        if (m >= link_req[i])
          fail($sformatf("bench: inbound beat at %0d inside a LINK write window", m));
      end
      return link_hist[0];
    endfunction

    // ========================================================================
    // Verdict of one header
    // ========================================================================

    function void verdict(hdr_t h, link_t lk, bit [15:0] he, bit [127:0] pr,
                          cfw_tracker tr, longint m, ref bit [1023:0] cleared,
                          output hdr_t out, output bit zero, output int cause,
                          output int push, output hdr_t cpl, output bit clr, output bit legal_user);
      bit [3:0] op;
      int       cls;
      bit [7:0] src;
      bit       in_range;
      op       = f_op(h);
      cls      = op_class(op);
      src      = f_src(h);
      in_range = src >= lk.src_lo && src <= lk.src_hi;
      out      = h;
      zero     = 0;
      cause    = 0;
      push     = 0;
      cpl      = '0;
      clr      = 0;
      legal_user = 0;

      if (op == OP_NULL) begin
        out = '0;
        return;
      end

      if (is_malformed(h)) begin
        cause = CAUSE_MALFORMED;
      end
      else if (cls == CLASS_REQUEST || cls == CLASS_WB || cls == CLASS_SNOOP) begin
        bit [1:0] want;
        want = (cls == CLASS_SNOOP) ? lk.peer_die : lk.local_die;
        if (!in_range)
          cause = CAUSE_SRC_RANGE;
        else if (f_addr_high(h))
          cause = CAUSE_ADDR_RANGE;
        else if (!he[0])
          cause = CAUSE_REGION_INVALID;
        else if (he[2:1] != want)
          cause = CAUSE_HOME_MISMATCH;
        else if (!pr[4*he[7:3] + perm_bit_of(op)])
          cause = CAUSE_PERM_DENIED;
        if (cause == 0)
          legal_user = 1;
        else if (cls == CLASS_SNOOP) begin
          push = 2;
          cpl  = make_hdr(OP_SNP_RESP, 0, f_dst(h), src, f_tag(h), 4'h0,
                          {f_addr(h)[63:6], 6'h0});
        end
        else begin
          push = 1;
          cpl  = make_hdr(OP_COMP_ERR, 0, lk.cpl_src, src, f_tag(h), 4'h0, 64'h0);
        end
      end
      else if (cls == CLASS_RESPONSE) begin
        int t;
        t = f_tag(h);
        if (tr == null || cleared[t] || !tr.outstanding(t, m)) begin
          cause = CAUSE_RESP_UNEXPECTED;
        end
        else begin
          clr        = 1;
          cleared[t] = 1;
          if (!in_range)
            cause = CAUSE_SRC_RANGE;
          else if (f_line(h) != tr.line[t])
            cause = CAUSE_RESP_ILLEGAL;
          else if (!tr.mask[t][h[35:34]])
            cause = CAUSE_RESP_ILLEGAL;
          if (cause != 0) begin
            out[37:34]  = 4'h0;
            out[127:64] = {tr.line[t], 6'h0};
            out[5]      = 0;
            zero       = 1;
            return;
          end
        end
      end
      else if (cls == CLASS_CPL) begin
        if (!in_range)
          cause = CAUSE_SRC_RANGE;
      end

      if (cause != 0) begin
        out[5] = 1;
        zero   = 1;
      end
    endfunction

    // ========================================================================
    // All outcomes of a header beat
    // ========================================================================

    function void evaluate(cfw_group g);
      link_t      lk;
      bit         has_resp;
      bit         amb_home, amb_perm;
      int         home_row, perm_row;
      int         ncombo;
      bit [127:0] hv0 [4], hv1 [4], pv0 [4], pv1 [4];

      lk       = link_of(link_at(g.m));
      has_resp = 0;
      amb_home = 0;
      amb_perm = 0;
      home_row = -1;
      perm_row = -1;

      for (int s = 0; s < 4; s++) begin
        hdr_t h;
        bit   a;
        h = slot_of(g.hdr, s);
        if (f_op(h) == OP_SNP_RESP)
          has_resp = 1;
        row_value(0, f_region(h) / 4, g.m, hv0[s], hv1[s], a);
        if (a && op_class(f_op(h)) inside {CLASS_REQUEST, CLASS_WB, CLASS_SNOOP}) begin
          if (amb_home && home_row != f_region(h) / 4)
            fail("model: two home rows in flux");
          amb_home = 1;
          home_row = f_region(h) / 4;
        end
        row_value(1, f_src(h), g.m, pv0[s], pv1[s], a);
        if (a && op_class(f_op(h)) inside {CLASS_REQUEST, CLASS_WB, CLASS_SNOOP}) begin
          if (amb_perm && perm_row != f_src(h))
            fail("model: two permission rows in flux");
          amb_perm = 1;
          perm_row = f_src(h);
        end
      end
      ncombo = 1 << (amb_home + amb_perm);

      for (int ki = 0; ki < K_COUNT; ki++) begin
        if (!k_alive[ki])
          continue;
        if (has_resp)
          trk[ki].apply_before(g.m);
        for (int c = 0; c < ncombo; c++) begin
          cfw_alt      a;
          bit [1023:0] cleared;
          bit          use_new_home, use_new_perm;
          use_new_home = amb_home ? c[0] : 1'b1;
          use_new_perm = amb_perm ? (amb_home ? c[1] : c[0]) : 1'b1;
          a         = new;
          a.k_index = ki;
          a.combo   = c;
          a.out     = '0;
          a.zero    = '0;
          a.clear   = '0;
          a.legal_user = '0;
          cleared   = '0;
          for (int s = 0; s < 4; s++) begin
            hdr_t       h, o, cp;
            bit         z, cl, lu;
            int         cause, push;
            bit [127:0] hrow, prow;
            bit [15:0]  he;
            h    = slot_of(g.hdr, s);
            hrow = use_new_home ? hv1[s] : hv0[s];
            prow = use_new_perm ? pv1[s] : pv0[s];
            he   = hrow[16*(f_region(h) % 4) +: 16];
            verdict(h, lk, he, prow, has_resp ? trk[ki] : null, g.m, cleared,
                    o, z, cause, push, cp, cl, lu);
            a.out[128*s +: 128] = o;
            a.zero[s]           = z;
            a.cause[s]          = cause;
            a.push[s]           = push;
            a.cpl[s]            = cp;
            a.clear[s]          = cl;
            a.clear_tag[s]      = f_tag(h);
            a.legal_user[s]     = lu;
          end
          g.alts.push_back(a);
        end
        if (!has_resp)
          break;
      end
    endfunction

    // ========================================================================
    // Inbound output check
    // ========================================================================

    function void resolve_header(cfw_group g, bit v, beat_t d);
      cfw_alt keep[$];
      bit     k_seen[K_COUNT];
      bit     has_resp;
      cfw_alt a0;

      evaluate(g);
      if (!v) begin
        fail($sformatf("fab_tx: header beat sampled at %0d missing at %0d (expected %h)",
                       g.m, g.m + IN_LATENCY, g.alts[0].out));
        g.failed = 1;
        keep.push_back(g.alts[0]);
      end
      else begin
        foreach (g.alts[i])
          if (g.alts[i].out === d)
            keep.push_back(g.alts[i]);
        if (keep.size() == 0) begin
          string msg;
          msg = $sformatf("fab_tx: header beat sampled at %0d wrong at %0d", g.m, g.m + IN_LATENCY);
          for (int s = 0; s < 4; s++) begin
            hdr_t e_h, a_h;
            e_h = slot_of(g.alts[0].out, s);
            a_h = slot_of(d, s);
            msg = {msg, $sformatf("\n  slot %0d in   %s", s, hdr_str(slot_of(g.hdr, s)))};
            msg = {msg, $sformatf("\n  slot %0d exp  %s (%s)", s, hdr_str(e_h),
                                  cause_name(g.alts[0].cause[s]))};
            if (e_h !== a_h)
              msg = {msg, $sformatf("\n  slot %0d got  %s", s, hdr_str(a_h))};
          end
          if (g.alts.size() > 1)
            msg = {msg, $sformatf("\n  (%0d alternatives tried)", g.alts.size())};
          fail(msg);
          g.failed = 1;
          keep.push_back(g.alts[0]);
        end
      end

      // surviving tracker offsets
      has_resp = 0;
      for (int s = 0; s < 4; s++)
        if (f_op(slot_of(g.hdr, s)) == OP_SNP_RESP)
          has_resp = 1;
      if (has_resp && !g.failed) begin
        foreach (k_seen[i])
          k_seen[i] = 0;
        foreach (keep[i])
          k_seen[keep[i].k_index] = 1;
        foreach (k_alive[i])
          if (k_alive[i] && !k_seen[i]) begin
            k_alive[i] = 0;
            if (verbose)
              $display("MODEL cycle %0d: tracker offset %0d ruled out", cyc, K_MIN + i);
          end
      end

      // tracker clears, one per surviving offset
      if (has_resp) begin
        foreach (k_alive[i]) begin
          if (!k_alive[i])
            continue;
          foreach (keep[j]) begin
            if (keep[j].k_index != i)
              continue;
            for (int s = 0; s < 4; s++)
              if (keep[j].clear[s])
                trk[i].valid[keep[j].clear_tag[s]] = 0;
            break;
          end
        end
      end

      g.alts     = keep;
      g.resolved = 1;
      a0         = keep[0];
      stat_header_beats++;

      // events, queued headers and busy history
      begin
        bit [43:0] hrow;
        bit [35:0] prow;
        hrow = '0;
        prow = '0;
        for (int s = 0; s < 4; s++) begin
          hdr_t      h;
          bit [15:0] causes;
          bit        optional;
          cfw_alt    pusher;
          h = slot_of(g.hdr, s);
          if (f_op(h) != OP_NULL) begin
            stat_headers++;
            stat_in_checked++;
          end
          // outcomes that the output cannot tell apart (a header that
          // arrives with its discard bit set, in a commit window) may differ
          // in their violation and completion: those become optional
          causes   = '0;
          optional = 0;
          pusher   = null;
          foreach (keep[i]) begin
            if (keep[i].cause[s] != 0)
              causes[keep[i].cause[s]] = 1;
            else
              optional = 1;
            if (keep[i].push[s] != 0)
              pusher = keep[i];
          end
          if (causes != 0)
            add_log_event(g.m, causes, s, 0, h, optional);
          if (pusher != null) begin
            cfw_cpl c;
            c          = new;
            c.hdr      = pusher.cpl[s];
            c.m        = g.m;
            c.status   = 0;
            c.e        = -1;
            c.optional = 0;
            foreach (keep[i])
              if (keep[i].push[s] == 0 || keep[i].cpl[s] !== c.hdr)
                c.optional = 1;
            cq.push_back(c);
          end
          if (a0.legal_user[s]) begin
            hrow[11*s +: 11] = {1'b1, 10'(f_region(h) / 4)};
            prow[9*s +: 9]   = {1'b1, f_src(h)};
          end
        end
        hist_kind[g.m] = 1;
        hist_home[g.m] = hrow;
        hist_perm[g.m] = prow;
      end
    endfunction

    function void check_inbound(longint e, bit v, beat_t d);
      longint m;
      int     r;
      m = e - IN_OBS;
      r = int'(m % 16);
      if (m < 0 || !in_acc[r] || in_kind[r] == 0) begin
        if (v !== 1'b0)
          fail($sformatf("fab_tx_valid high at %0d with no beat sampled at %0d", e, m));
        else if (ftx_have_last && d !== ftx_last)
          fail($sformatf("fab_tx_data changed while valid low at %0d: %h, last %h", e, d, ftx_last));
        if (m >= 0)
          hist_kind[m] = 0;
        return;
      end

      if (in_kind[r] == 1) begin
        resolve_header(in_grp[r], v, d);
      end
      else begin
        cfw_group g;
        int       s;
        beat_t    exp0, exp1;
        bit       ok0, ok1;
        cfw_alt   keep[$];
        g    = in_grp[r];
        hist_kind[m] = 2;
        if (g == null) begin
          fail("model: data beat without header");
          return;
        end
        s    = g.data_slot[in_didx[r]];
        exp1 = in_data[r];
        exp0 = '0;
        if (v !== 1'b1) begin
          fail($sformatf("fab_tx: data beat sampled at %0d (slot %0d of header at %0d) missing",
                         m, s, g.m));
        end
        else begin
          foreach (g.alts[i])
            if ((g.alts[i].zero[s] ? exp0 : exp1) === d)
              keep.push_back(g.alts[i]);
          if (keep.size() == 0) begin
            fail($sformatf("fab_tx: data beat sampled at %0d (slot %0d of header at %0d) %s expected, got %s",
                           m, s, g.m, g.alts[0].zero[s] ? "zeroed" : "unchanged",
                           d === exp0 ? "zeroed" : (d === exp1 ? "unchanged" : "other data")));
          end
          else
            g.alts = keep;
        end
      end
      stat_in_beats++;
      if (v === 1'b1) begin
        ftx_last      = d;
        ftx_have_last = 1;
      end
    endfunction

    // ========================================================================
    // Inbound input
    // ========================================================================

    function void record_inbound(longint e, bit v, beat_t d);
      int r;
      bit acc;
      r   = int'(e % 16);
      acc = v && ready_prev && !edge_in_reset(e) && e != skip_obs_edge;
      in_acc[r]  = acc;
      in_kind[r] = 0;
      in_grp[r]  = null;
      if (!acc)
        return;
      in_data[r] = d;
      if (in_owe == 0) begin
        cfw_group g;
        g          = new;
        g.m        = e;
        g.hdr      = d;
        g.resolved = 0;
        g.failed   = 0;
        for (int s = 0; s < 4; s++)
          if (announces_data(slot_of(d, s)))
            g.data_slot.push_back(s);
        in_owe     = g.data_slot.size();
        in_cur     = g;
        in_kind[r] = 1;
        in_grp[r]  = g;
      end
      else begin
        in_kind[r] = 2;
        in_grp[r]  = in_cur;
        in_didx[r] = in_cur.data_slot.size() - in_owe;
        in_owe--;
      end
    endfunction

    // ========================================================================
    // Outbound input: framing and snoop records
    // ========================================================================

    function void record_outbound(longint e, bit v, beat_t d);
      int r;
      bit acc;
      r   = int'(e % 16);
      acc = v && !edge_in_reset(e) && e != skip_obs_edge && e >= rst_release_edge_or_zero();
      out_acc[r]    = acc;
      out_owe_at[r] = out_owe > 0;
      out_kind[r]   = 0;
      if (!acc)
        return;
      out_data[r] = d;
      if (out_owe == 0) begin
        bit bank_used[4];
        out_kind[r] = 1;
        out_owe     = data_count(d);
        foreach (bank_used[i])
          bank_used[i] = 0;
        for (int s = 0; s < 4; s++) begin
          hdr_t h;
          int   t, b;
          h = slot_of(d, s);
          if (f_op(h) != OP_SNP_SHARED && f_op(h) != OP_SNP_INV)
            continue;
          t = f_tag(h);
          b = t % banks;
          if (t < tags && !bank_used[b]) begin
            bank_used[b] = 1;
            foreach (trk[i])
              trk[i].add_record(e, t, f_line(h), f_state(h));
          end
          else begin
            bit [15:0] cm;
            cm = '0;
            cm[CAUSE_FABRIC_SNOOP] = 1;
            add_log_event(e, cm, s, 1, h);
          end
        end
      end
      else begin
        out_kind[r] = 2;
        out_owe--;
      end
    endfunction

    function longint rst_release_edge_or_zero();
      return any_reset_seen ? rst_release_edge : 0;
    endfunction

    // ========================================================================
    // Events, counters and log
    // ========================================================================

    function void add_event(longint m, int c, bit definite);
      ev_m.push_back(m);
      ev_c.push_back(c);
      ev_def.push_back(definite);
      if (definite && m > irq_clr_hi[c] && m < first_def_after_clr[c])
        first_def_after_clr[c] = m;
      if (m > last_any[c])
        last_any[c] = m;
    endfunction

    function void add_log_event(longint t, bit [15:0] causes, int slot, bit outbound, hdr_t h,
                                bit optional = 0);
      cfw_log_entry le;
      int           n;
      n = 0;
      for (int c = 1; c <= 10; c++)
        if (causes[c])
          n++;
      for (int c = 1; c <= 10; c++)
        if (causes[c]) begin
          add_event(t, c, n == 1 && !optional);
          stat_cause[c]++;
        end
      le          = new;
      le.t        = t;
      le.causes   = causes;
      le.slot     = slot;
      le.outbound = outbound;
      le.op       = f_op(h);
      le.src      = f_src(h);
      le.tag      = f_tag(h);
      le.line     = f_addr(h)[39:6];
      le.drop_ok  = 0;
      le.optional = optional;
      if (outbound)
        log_out.push_back(le);
      else
        log_in.push_back(le);
      insert_log_time(outbound ? t + 4 : t);
      if (verbose > 1)
        $display("MODEL cycle %0d: violation %s", cyc, le.str());
    endfunction

    // count range of cause c seen by a read in [req, ack]
    function void count_range(int c, longint req, longint ack, output longint lo, output longint hi);
      lo = 0;
      hi = 0;
      for (int i = 0; i < ev_m.size(); i++) begin
        longint m;
        if (ev_c[i] != c)
          continue;
        m = ev_m[i];
        if (ev_def[i] && m + 1 > cnt_clr_hi[c] && m + EVENT_LATENCY < req)
          lo++;
        if (m + EVENT_LATENCY >= cnt_clr_lo[c] && m + 1 <= ack)
          hi++;
      end
    endfunction

    // ========================================================================
    // Completion queue
    // ========================================================================

    // The queue as the entry k may have met it in each of the cycles after
    // its denial, counted in one pass backwards over the older entries.
    // Entries leave in order, so the pass stops at the first that had left
    // before the window. Older entries only ever leave the count, so an
    // entry that could not have met a full queue keeps that answer.
    function bit cpl_possibly_full(int k);
      cfw_cpl c;
      int     n[PUSH_MAX];
      c = cq[k];
      if (c.never_full)
        return 0;
      foreach (n[i])
        n[i] = 0;
      for (int j = k - 1; j >= 0 && j >= k - 400; j--) begin
        cfw_cpl  x;
        longint  lo, hi;
        x = cq[j];
        if (x.status >= 2)
          continue;
        if (x.status == 1 && x.e - 1 < c.m + 1)
          break;
        lo = x.m + 1 > c.m + 1 ? x.m + 1 : c.m + 1;
        hi = c.m + PUSH_MAX;
        if (x.status == 1 && x.e - 1 < hi)
          hi = x.e - 1;
        for (longint tau = lo; tau <= hi; tau++)
          n[tau - c.m - 1]++;
      end
      foreach (n[i])
        if (n[i] >= CPL_DEPTH)
          return 1;
      c.never_full = 1;
      return 0;
    endfunction

    function void declare_lost(int k);
      if (!cpl_possibly_full(k))
        fail($sformatf("completion lost while the queue cannot be full: %s (denial sampled at %0d)",
                       hdr_str(cq[k].hdr), cq[k].m));
      cq[k].status = 2;
      stat_lost++;
      add_event(cq[k].m, CAUSE_CPL_LOST, 1);
      stat_cause[CAUSE_CPL_LOST]++;
    endfunction

    // a queued header seen on fdi_tx at observation d
    function bit match_cpl(hdr_t h, longint d);
      for (int j = cq_head; j < cq.size(); j++) begin
        if (cq[j].hdr !== h)
          continue;
        if (d + 1 < cq[j].m + CPL_MIN)
          fail($sformatf("fdi_tx: queued header at %0d earlier than its denial at %0d allows",
                         d, cq[j].m));
        for (int i = cq_head; i < j; i++)
          if (cq[i].optional)
            cq[i].status = 3;
          else
            declare_lost(i);
        cq[j].status = 1;
        cq[j].e      = d;
        cq_head      = j + 1;
        stat_merged++;
        return 1;
      end
      if (cq_head < cq.size())
        fail($sformatf("fdi_tx: unexpected header merged at %0d: %s\n  next queued: %s",
                       d, hdr_str(h), hdr_str(cq[cq_head].hdr)));
      else
        fail($sformatf("fdi_tx: unexpected header merged at %0d with the queue empty: %s",
                       d, hdr_str(h)));
      return 0;
    endfunction

    // the head entry must have been merged into a free slot at sample n
    function void check_greedy(longint n, longint d);
      if (cq_head >= cq.size())
        return;
      if (cq[cq_head].m + PUSH_MAX > n)
        return;
      if (cq[cq_head].optional || cpl_possibly_full(cq_head))
        return;
      fail($sformatf("fdi_tx: free slot at %0d (beat sampled at %0d) left empty while %s, queued by a denial at %0d, waits",
                     d, n, hdr_str(cq[cq_head].hdr), cq[cq_head].m));
    endfunction

    function bit queue_possibly_nonempty(longint tau);
      for (int j = cq.size() - 1; j >= 0; j--) begin
        if (cq[j].m + 1 > tau)
          continue;
        if (cq[j].status >= 2)
          continue;
        if (cq[j].status == 1 && cq[j].e - 1 < tau) begin
          if (cq[j].e + 40 < tau)
            return 0;
          continue;
        end
        return 1;
      end
      return 0;
    endfunction

    // Entries leave in queue order, so once one had left before tau every
    // older one had too and the search stops.
    function bit queue_surely_nonempty(longint tau);
      for (int j = cq.size() - 1; j >= 0; j--) begin
        if (cq[j].m + PUSH_MAX > tau)
          continue;
        if (cq[j].status >= 2)
          continue;
        if (cq[j].status == 1 && cq[j].e - 7 < tau)
          break;
        if (cq[j].status == 0 && (cq[j].optional || cpl_possibly_full(j)))
          continue;
        return 1;
      end
      return 0;
    endfunction

    // ========================================================================
    // Outbound output check (made DEFER cycles late)
    // ========================================================================

    function void check_outbound(longint d);
      longint n;
      int     rn, rd;
      bit     ov;
      beat_t  od;
      bit     free_left;
      n  = d - OUT_OBS;
      rn = int'(n % 16);
      rd = int'(d % 16);
      if (obs_skip[rd])
        return;
      ov = obs_v[rd];
      od = obs_d[rd];
      free_left = 0;

      if (obs_rst[rd]) begin
        if (ov !== 1'b0)
          fail($sformatf("fdi_tx_valid high at %0d during core reset", d));
        return;
      end

      if (n >= 0 && out_acc[rn] && out_kind[rn] == 2) begin
        if (ov !== 1'b1)
          fail($sformatf("fdi_tx: data beat sampled at %0d missing at %0d", n, d));
        else if (od !== out_data[rn])
          fail($sformatf("fdi_tx: data beat sampled at %0d changed at %0d:\n  exp %h\n  got %h",
                         n, d, out_data[rn], od));
        stat_out_beats++;
        stat_out_checked++;
      end
      else if (n >= 0 && out_acc[rn] && out_kind[rn] == 1) begin
        if (ov !== 1'b1)
          fail($sformatf("fdi_tx: header beat sampled at %0d missing at %0d", n, d));
        else begin
          bit unfilled;
          unfilled = 0;
          for (int s = 0; s < 4; s++) begin
            hdr_t hi, ho;
            hi = slot_of(out_data[rn], s);
            ho = slot_of(od, s);
            if (f_op(hi) != OP_NULL) begin
              if (ho !== hi)
                fail($sformatf("fdi_tx: slot %0d of header beat sampled at %0d changed at %0d:\n  exp %s\n  got %s",
                               s, n, d, hdr_str(hi), hdr_str(ho)));
            end
            else if (ho === hi) begin
              unfilled  = 1;
              free_left = 1;
            end
            else begin
              if (unfilled)
                fail($sformatf("fdi_tx: slot %0d filled at %0d above an empty null slot", s, d));
              void'(match_cpl(ho, d));
            end
          end
        end
        stat_out_beats++;
        stat_out_checked++;
      end
      else begin
        if (ov === 1'b1) begin
          bit unfilled;
          if (n >= 0 && out_owe_at[rn])
            fail($sformatf("fdi_tx: beat created at %0d while the outbound stream owes a data beat", d));
          if (slot_of(od, 0) === 128'h0)
            fail($sformatf("fdi_tx: empty beat created at %0d", d));
          unfilled = 0;
          for (int s = 0; s < 4; s++) begin
            hdr_t ho;
            ho = slot_of(od, s);
            if (ho === 128'h0) begin
              unfilled  = 1;
              free_left = 1;
            end
            else if (unfilled)
              fail($sformatf("fdi_tx: slot %0d of created beat at %0d filled above an empty slot", s, d));
            else
              void'(match_cpl(ho, d));
          end
          stat_created_beats++;
          stat_out_beats++;
        end
        else begin
          if (ov !== 1'b0)
            fail($sformatf("fdi_tx_valid unknown at %0d", d));
          if (dtx_have_last && od !== dtx_last)
            fail($sformatf("fdi_tx_data changed while valid low at %0d:\n  got  %h\n  last %h",
                           d, od, dtx_last));
          if (!(n >= 0 && out_owe_at[rn]))
            free_left = 1;
        end
      end

      if (free_left && n >= 0)
        check_greedy(n, d);
      if (ov === 1'b1) begin
        dtx_last      = od;
        dtx_have_last = 1;
      end
    endfunction

    // ========================================================================
    // Credits
    // ========================================================================

    function void check_credit(longint e, bit credit);
      bit sampled;
      if (edge_in_reset(e) || !any_reset_seen) begin
        if (credit !== 1'b0)
          fail($sformatf("fab_rx_credit high at %0d during core reset", e));
        return;
      end
      if (!credit_started) begin
        if (credit === 1'b1) begin
          credit_started = 1;
          credit_first   = e;
          pool           = INITIAL_CREDITS - 1;
          if (e - rst_release_edge > CREDIT_START)
            fail($sformatf("first initial credit at %0d, %0d cycles after reset release",
                           e, e - rst_release_edge));
        end
        else if (e - rst_release_edge > CREDIT_START && !credit_late_flagged) begin
          credit_late_flagged = 1;
          fail($sformatf("no initial credit %0d cycles after core reset release", e - rst_release_edge));
        end
        return;
      end

      // A credit low after a beat edge shows that nothing else was owed, so
      // every credit counted in the pool from then on is a withheld one.
      sampled = out_acc[int'(e % 16)];
      if (sampled && credit !== 1'b1)
        owed_clear = 1;
      edge_e.push_back(e);
      edge_beat.push_back(sampled);
      edge_known.push_back(owed_clear);
      edge_withheld.push_back(sampled && credit !== 1'b1);
      edge_held.push_back(owed_clear ? pool : -1);

      if (sampled) begin
        if (credit !== 1'b1) begin
          pool++;
          stat_withheld++;
        end
      end
      else begin
        if (credit !== (pool > 0))
          fail($sformatf("fab_rx_credit %b after edge %0d, but %0d credits are owed and no beat was sampled at %0d",
                         credit, e, pool, e));
        if (credit === 1'b1 && pool > 0)
          pool--;
        if (pool == 0)
          owed_clear = 1;
      end
    endfunction

    // The rule state is a beat phase (0 to 2) and whether an idle edge has
    // come since the queue last held entries. State s is bit 3 * idle + phase
    // of rule_states, which holds every state that the observed credits and
    // the bounds on the queue allow.
    function void step_rule(longint e, bit beat, bit known, bit withheld, int held,
                            bit possible, bit sure);
      bit [5:0] next;
      bit [5:0] reach;
      next  = '0;
      reach = '0;
      for (int s = 0; s < 6; s++) begin
        int phase, idle;
        if (!rule_states[s])
          continue;
        phase = s % 3;
        idle  = s / 3;

        // queue empty before the edge
        if (!sure) begin
          reach[0] = 1;
          if (!(known && beat && withheld))
            next[0] = 1;
        end

        // queue holding entries
        if (possible || sure) begin
          bit take;
          int to;
          take = beat && (phase == 0 || (idle == 0 && held < SPARE_CREDITS));
          to   = 3 * (idle | !beat) + (beat ? (phase + 1) % 3 : phase);
          reach[to] = 1;
          if (!(known && beat) || take == withheld)
            next[to] = 1;
        end
      end

      if (next == '0) begin
        if (withheld && !possible)
          fail($sformatf("credit of the beat sampled at %0d withheld with the completion queue empty", e));
        else if (withheld)
          fail($sformatf("credit of the beat sampled at %0d withheld out of turn (%0d withheld before it)",
                         e, held));
        else
          fail($sformatf("credit of the beat sampled at %0d returned with the completion queue holding entries, where it must be withheld (%0d withheld before it)",
                         e, held));
        next = reach;
      end
      rule_states = next;
    endfunction

    function void queue_state_at(longint tau, output bit possible, output bit sure);
      if (!queue_possible.exists(tau)) begin
        queue_possible[tau] = queue_possibly_nonempty(tau);
        queue_sure[tau]     = queue_surely_nonempty(tau);
      end
      possible = queue_possible[tau];
      sure     = queue_sure[tau];
    endfunction

    // A withheld credit shows that one of the entries that could be queued
    // at its edge was there. The queue then holds entries surely until the
    // first of them may have left.
    function void note_kept(longint w);
      kept_first = -1;
      for (int j = cq.size() - 1; j >= 0; j--) begin
        if (cq[j].m + 1 > w || cq[j].status >= 2)
          continue;
        if (cq[j].status == 1 && cq[j].e - 1 < w - 5)
          break;
        if (kept_first < 0)
          kept_last = j;
        kept_first = j;
      end
    endfunction

    function bit queue_kept(longint e);
      bit any;
      if (kept_first < 0)
        return 0;
      any = 0;
      for (int j = kept_first; j <= kept_last; j++) begin
        if (cq[j].status >= 2)
          continue;
        if (cq[j].status == 1 && cq[j].e - 8 < e) begin
          kept_first = -1;
          return 0;
        end
        any = 1;
      end
      return any;
    endfunction

    // withholding judged once the queue entries around each edge are known
    function void check_withholding(longint now);
      bit p, s;

      // queue bounds, each computed once
      queue_state_at(now - 13, p, s);
      if (queue_possible.exists(now - 45)) begin
        queue_possible.delete(now - 45);
        queue_sure.delete(now - 45);
      end

      while (edge_e.size() > 0 && edge_e[0] + 14 <= now) begin
        longint e;
        bit     possible, sure, beat, known, withheld;
        e        = edge_e.pop_front();
        possible = 0;
        sure     = 1;
        for (longint tau = e - 5; tau <= e; tau++) begin
          queue_state_at(tau, p, s);
          possible |= p;
        end
        for (longint tau = e - 2; tau <= e + 1; tau++) begin
          queue_state_at(tau, p, s);
          sure &= s;
        end
        if (!sure && queue_kept(e))
          sure = 1;
        if (e != last_rule_edge + 1)
          rule_states = '1;
        last_rule_edge = e;
        beat     = edge_beat.pop_front();
        known    = edge_known.pop_front();
        withheld = edge_withheld.pop_front();
        step_rule(e, beat, known, withheld, edge_held.pop_front(), possible, sure);
        if (known && beat && withheld)
          note_kept(e);
      end
    endfunction

    // ========================================================================
    // One core edge: inputs sampled at e and outputs driven at e
    // ========================================================================

    function void core_edge(longint e, bit fdi_v, beat_t fdi_d, bit fab_v, beat_t fab_d,
                            logic o_ready, logic o_ftx_v, beat_t o_ftx_d,
                            logic o_dtx_v, beat_t o_dtx_d, logic o_credit);
      bit skip;
      int rd;
      cyc  = e;
      skip = (e == skip_obs_edge);

      // inputs
      record_inbound(e, fdi_v, fdi_d);
      record_outbound(e, fab_v, fab_d);

      // unknown control outputs
      if (any_reset_seen && !skip) begin
        if ($isunknown(o_ready))
          fail("fdi_rx_ready unknown");
        if ($isunknown(o_ftx_v))
          fail("fab_tx_valid unknown");
        if ($isunknown(o_dtx_v))
          fail("fdi_tx_valid unknown");
        if ($isunknown(o_credit))
          fail("fab_rx_credit unknown");
      end

      // fdi_rx_ready
      if (!skip && any_reset_seen) begin
        if (edge_in_reset(e) || e < rst_release_edge) begin
          if (o_ready !== 1'b0)
            fail("fdi_rx_ready high during core reset");
        end
        else if (!ready_risen) begin
          if (o_ready === 1'b1) begin
            ready_risen     = 1;
            ready_rise_edge = e;
            if (!credit_started)
              fail("fdi_rx_ready rose before the initial credits");
            else if (e - credit_first < READY_MIN || e - credit_first > READY_MAX)
              fail($sformatf("fdi_rx_ready rose %0d cycles after the first initial credit", e - credit_first));
          end
          else if (credit_started && e - credit_first > READY_MAX)
            fail("fdi_rx_ready still low after the table clearing");
        end
        else if (o_ready !== 1'b1)
          fail("fdi_rx_ready fell outside core reset");
      end
      ready_prev = (o_ready === 1'b1) && !skip;

      // fab_tx
      if (!skip) begin
        if (edge_in_reset(e)) begin
          if (o_ftx_v !== 1'b0)
            fail("fab_tx_valid high during core reset");
        end
        else
          check_inbound(e, o_ftx_v, o_ftx_d);
      end

      // fdi_tx, judged late so that every queued header is known
      rd = int'(e % 16);
      obs_v[rd]    = o_dtx_v;
      obs_d[rd]    = o_dtx_d;
      obs_rst[rd]  = edge_in_reset(e);
      obs_skip[rd] = skip;
      if (e >= OUT_DEFER)
        check_outbound(e - OUT_DEFER);

      // credits
      if (!skip)
        check_credit(e, o_credit);
      check_withholding(e);

      // register reads and reg_irq waiting for their beats
      process_reads(e);
      process_irq(e);
    endfunction

    // ========================================================================
    // Busy state of a table commit
    // ========================================================================

    function bit slot_reads_other(longint m, int s, int table_sel, int row);
      bit [10:0] hr;
      bit [8:0]  pr;
      if (!hist_kind.exists(m) || hist_kind[m] != 1)
        return 0;
      if (table_sel == 0) begin
        hr = hist_home[m][11*s +: 11];
        return hr[10] && hr[9:0] != row;
      end
      pr = hist_perm[m][9*s +: 9];
      return pr[8] && pr[7:0] != row;
    endfunction

    function bit slot_free(longint m);
      if (!hist_kind.exists(m))
        return 0;
      return hist_kind[m] != 1;
    endfunction

    function bit busy_certain(int table_sel, longint upto);
      cfw_commit c;
      c = last_commit[table_sel];
      if (c == null)
        return 0;
      for (int s = 0; s < 4; s++) begin
        bit all;
        all = 1;
        for (longint m = c.req_cyc - 4; m <= upto; m++)
          if (!slot_reads_other(m, s, table_sel, c.row)) begin
            all = 0;
            break;
          end
        if (all)
          return 1;
      end
      return 0;
    endfunction

    function bit busy_impossible(int table_sel, longint limit);
      cfw_commit c;
      c = last_commit[table_sel];
      if (c == null)
        return 1;
      for (longint m = c.ack_cyc + 1; m <= limit - BUSY_TAIL; m++)
        if (slot_free(m)) begin
          if (verbose > 2)
            $display("MODEL: table %0d commit free at %0d (ack %0d)", table_sel, m, c.ack_cyc);
          return 1;
        end
      return 0;
    endfunction

    // ========================================================================
    // Register accesses
    // ========================================================================

    // a request raised: effects that can start before its acknowledge
    function void reg_begin(bit write, bit [15:0] addr, bit [31:0] v, longint req);
      bit [15:0] a;
      a = {addr[15:2], 2'b00};
      if (!write)
        return;
      if (a == REG_TABLE_CMD)
        table_cmd(v, req, NEVER);
      else if (a == REG_IRQ_ENABLE)
        irq_enable_ack = NEVER;
      else if (a == REG_IRQ_STATUS) begin
        for (int c = 1; c <= 10; c++)
          if (v[c]) begin
            irq_clr_lo[c] = req;
            irq_clr_hi[c] = NEVER;
            first_def_after_clr[c] = NEVER;
          end
      end
    endfunction

    function void reg_write(bit [15:0] addr, bit [31:0] v, longint req, longint ack);
      bit [15:0] a;
      a = {addr[15:2], 2'b00};
      if (a == REG_LINK) begin
        link_value = v;
        link_hist.push_back(v);
        link_req.push_back(req);
        link_ack.push_back(ack);
      end
      else if (a == REG_STATUS) begin
        if (v[3])
          cmd_refused = 0;
      end
      else if (a == REG_IRQ_STATUS) begin
        for (int c = 1; c <= 10; c++)
          if (v[c]) begin
            irq_clr_lo[c] = req;
            irq_clr_hi[c] = ack;
            first_def_after_clr[c] = 64'h3fff_ffff_ffff_ffff;
            for (int i = 0; i < ev_m.size(); i++)
              if (ev_c[i] == c && ev_def[i] && ev_m[i] > ack && ev_m[i] < first_def_after_clr[c])
                first_def_after_clr[c] = ev_m[i];
          end
      end
      else if (a == REG_IRQ_ENABLE) begin
        irq_enable       = v;
        irq_enable_known = 1;
        irq_enable_req   = req;
        irq_enable_ack   = ack;
      end
      else if (a >= REG_TABLE_DATA0 && a <= REG_TABLE_DATA0 + 12) begin
        table_data[(a - REG_TABLE_DATA0) / 4] = v;
        table_data_known[(a - REG_TABLE_DATA0) / 4] = 1;
      end
      else if (a == REG_TABLE_CMD) begin
        if (pending_commit != null)
          pending_commit.ack_cyc = ack;
        pending_commit = null;
      end
      else if (a == REG_LOG_INDEX) begin
        log_index = v[7:0];
      end
      else if (a >= REG_COUNT && a < REG_COUNT + 64) begin
        int c;
        c = (a - REG_COUNT) / 4;
        if (c <= 10) begin
          cnt_clr_lo[c] = req;
          cnt_clr_hi[c] = ack;
          counters_cleared = 1;
        end
      end
      else if (a >= REG_LOG_DROP && a < REG_LOG_DROP + 64) begin
        counters_cleared = 1;
      end
    endfunction

    function void table_cmd(bit [31:0] v, longint req, longint ack);
      int        tsel, row;
      bit        refuse;
      cfw_commit c;
      tsel = v[8];
      row  = v[7:0];
      if (!ready_risen)
        refuse = 1;
      else if (req <= ready_rise_edge + 2) begin
        fail("bench: TABLE_CMD issued next to INIT_DONE");
        refuse = 0;
      end
      else if (busy_known_clear[tsel] || busy_impossible(tsel, req))
        refuse = 0;
      else if (busy_certain(tsel, cyc - IN_OBS - 1))
        refuse = 1;
      else begin
        fail($sformatf("bench: TABLE_CMD for table %0d while its busy state is unknown", tsel));
        refuse = 0;
      end
      pending_commit = null;
      if (refuse) begin
        cmd_refused = 1;
        if (verbose)
          $display("MODEL cycle %0d: TABLE_CMD table %0d row %0d refused", cyc, tsel, row);
        return;
      end
      if (table_data_known != 4'hf)
        fail("bench: TABLE_CMD with unknown TABLE_DATA");
      c           = new;
      c.table_sel = tsel;
      c.row       = row;
      c.req_cyc   = req;
      c.ack_cyc   = ack;
      if (tsel == 0) begin
        c.old_value = {64'h0, home[4*row+3], home[4*row+2], home[4*row+1], home[4*row]};
        c.new_value = {64'h0, table_data[1], table_data[0]};
        for (int i = 0; i < 4; i++)
          home[4*row+i] = c.new_value[16*i +: 16];
      end
      else begin
        c.old_value = perm[row];
        c.new_value = {table_data[3], table_data[2], table_data[1], table_data[0]};
        perm[row]   = c.new_value;
      end
      commits.push_back(c);
      while (commits.size() > 8)
        void'(commits.pop_front());
      last_commit[tsel]      = c;
      pending_commit         = c;
      busy_known_clear[tsel] = 0;
      if (verbose)
        $display("MODEL cycle %0d: TABLE_CMD table %0d row %0d = %h (req %0d ack %0d)",
                 cyc, tsel, row, c.new_value, req, ack);
    endfunction

    // a write that reg reset abandoned may or may not have happened
    function void reg_abandon(bit [15:0] addr);
      bit [15:0] a;
      a = {addr[15:2], 2'b00};
      if (a == REG_IRQ_ENABLE)
        irq_enable_known = 0;
      else if (a >= REG_TABLE_DATA0 && a <= REG_TABLE_DATA0 + 12)
        table_data_known[(a - REG_TABLE_DATA0) / 4] = 0;
      else if (a == REG_LOG_INDEX)
        log_index = 'x;
      else
        fail($sformatf("bench: abandoned write to %h has no defined outcome in the model", addr));
    endfunction

    // a read: fields of the register state now, events later
    function void reg_read(bit [15:0] addr, bit [31:0] v, longint req, longint ack);
      bit [15:0] a;
      cfw_read   r;
      a = {addr[15:2], 2'b00};
      case (a)
        REG_ID:
          if (v !== ID_VALUE)
            fail($sformatf("ID read %h, expected %h", v, ID_VALUE));
        REG_LINK:
          if ((v & 32'hFF0F_FFFF) !== (link_value & 32'hFF0F_FFFF))
            fail($sformatf("LINK read %h, expected %h", v, link_value));
        REG_IRQ_ENABLE:
          if (irq_enable_known && (v[10:1] !== irq_enable[10:1]))
            fail($sformatf("IRQ_ENABLE read %h, expected %h", v, irq_enable));
        REG_LOG_INDEX:
          if (!$isunknown(log_index) && v[7:0] !== log_index)
            fail($sformatf("LOG_INDEX read %h, expected %h", v, log_index));
        REG_TABLE_DATA0, REG_TABLE_DATA0 + 4, REG_TABLE_DATA0 + 8, REG_TABLE_DATA0 + 12: begin
          int i;
          i = (a - REG_TABLE_DATA0) / 4;
          if (table_data_known[i] && v !== table_data[i])
            fail($sformatf("TABLE_DATA%0d read %h, expected %h", i, v, table_data[i]));
        end
        REG_STATUS: begin
          for (int t = 0; t < 2; t++)
            if (v[1 + t] === 1'b0)
              busy_known_clear[t] = 1;
          if (v[3] !== cmd_refused)
            fail($sformatf("STATUS.CMD_REFUSED read %b, expected %b", v[3], cmd_refused));
          r = new;
          r.addr = a; r.value = v; r.req_cyc = req; r.ack_cyc = ack;
          reads.push_back(r);
        end
        REG_IRQ_STATUS, REG_LOG_STATUS: begin
          r = new;
          r.addr = a; r.value = v; r.req_cyc = req; r.ack_cyc = ack;
          reads.push_back(r);
        end
        REG_TABLE_CMD, REG_LOG_DATA_LO, REG_LOG_DATA_HI: ;
        default: begin
          if (a >= REG_COUNT && a < REG_COUNT + 128) begin
            r = new;
            r.addr = a; r.value = v; r.req_cyc = req; r.ack_cyc = ack;
            reads.push_back(r);
          end
          else if (v !== 32'h0)
            fail($sformatf("unmapped address %h read %h, expected 0", addr, v));
        end
      endcase
    endfunction

    function void process_reads(longint now);
      while (reads.size() > 0 && reads[0].ack_cyc + READ_DEFER <= now) begin
        cfw_read r;
        r = reads.pop_front();
        judge_read(r);
      end
    endfunction

    function void judge_read(cfw_read r);
      longint lo, hi;
      if (r.addr == REG_STATUS) begin
        if (ready_risen && r.req_cyc > ready_rise_edge + 2 && r.value[0] !== 1'b1)
          fail($sformatf("STATUS.INIT_DONE read 0 after fdi_rx_ready rose (read %0d..%0d)", r.req_cyc, r.ack_cyc));
        if ((!ready_risen || r.ack_cyc < ready_rise_edge - 2) && r.value[0] !== 1'b0)
          fail("STATUS.INIT_DONE read 1 before fdi_rx_ready rose");
        for (int t = 0; t < 2; t++) begin
          bit b;
          b = r.value[1 + t];
          if (b === 1'b1 && busy_impossible(t, r.req_cyc))
            fail($sformatf("STATUS.%s read 1 although the commit had free cycles since %0d",
                           t ? "PERM_BUSY" : "HOME_BUSY", last_commit[t] == null ? -1 : last_commit[t].ack_cyc));
          if (b === 1'b0 && busy_certain(t, r.ack_cyc))
            fail($sformatf("STATUS.%s read 0 under a stream that reads other rows in every cycle",
                           t ? "PERM_BUSY" : "HOME_BUSY"));
        end
      end
      else if (r.addr == REG_IRQ_STATUS) begin
        for (int c = 1; c <= 10; c++) begin
          bit b;
          b = r.value[c];
          if (b !== 1'b1 && first_def_after_clr[c] + EVENT_LATENCY < r.req_cyc)
            fail($sformatf("IRQ_STATUS bit %0d (%s) read 0 after an event at %0d", c, cause_name(c),
                           first_def_after_clr[c]));
          if (b !== 1'b0 && last_any[c] + EVENT_LATENCY < irq_clr_lo[c] && r.req_cyc > irq_clr_hi[c]
              && !(c == CAUSE_CPL_LOST && lost_unresolved()))
            fail($sformatf("IRQ_STATUS bit %0d (%s) read 1 with no event since its clear", c, cause_name(c)));
        end
      end
      else if (r.addr == REG_LOG_STATUS) begin
        longint rlo, rhi;
        bit     drops;
        rlo   = 0;
        rhi   = 0;
        drops = 0;
        if (!counters_cleared) begin
          foreach (log_in[i])
            count_log_row(log_in[i], r, rlo, rhi);
          foreach (log_out[i])
            count_log_row(log_out[i], r, rlo, rhi);
          drops = log_drops_possible();
          if (!drops) begin
            bit ok;
            ok = 0;
            for (longint x = rlo; x <= rhi; x++)
              if (r.value[7:0] == x[7:0] && r.value[8] == (x >= 256))
                ok = 1;
            if (!ok)
              fail($sformatf("LOG_STATUS read %h, expected %0d to %0d rows written", r.value[8:0], rlo, rhi));
          end
        end
      end
      else if (r.addr >= REG_COUNT && r.addr < REG_COUNT + 64) begin
        int c;
        c = (r.addr - REG_COUNT) / 4;
        if (c >= 1 && c <= 10) begin
          if (c == CAUSE_CPL_LOST && lost_unresolved())
            return;
          count_range(c, r.req_cyc, r.ack_cyc, lo, hi);
          if (r.value < lo || r.value > hi)
            fail($sformatf("COUNT[%0d] (%s) read %0d, expected %0d to %0d", c, cause_name(c), r.value, lo, hi));
          else if (verbose)
            $display("MODEL: COUNT[%0d] %s = %0d", c, cause_name(c), r.value);
        end
        else if (r.value !== 0)
          fail($sformatf("COUNT at %h read %h, expected 0", r.addr, r.value));
      end
      else if (r.addr >= REG_LOG_DROP && r.addr < REG_LOG_DROP + 64) begin
        int c;
        c = (r.addr - REG_LOG_DROP) / 4;
        if (c >= 1 && c <= 9) begin
          int n;
          n = 0;
          mark_log_drops();
          foreach (log_in[i])
            if (log_in[i].causes[c] && log_in[i].drop_ok)
              n++;
          foreach (log_out[i])
            if (log_out[i].causes[c] && log_out[i].drop_ok)
              n++;
          if (r.value > n)
            fail($sformatf("LOG_DROP[%0d] (%s) read %0d, but at most %0d entries could find the log queue full",
                           c, cause_name(c), r.value, n));
        end
        else if (r.value !== 0)
          fail($sformatf("LOG_DROP at %h read %h, expected 0", r.addr, r.value));
      end
    endfunction

    function void count_log_row(cfw_log_entry le, cfw_read r, inout longint lo, inout longint hi);
      if (!le.optional && le.t + LOG_LATENCY < r.req_cyc)
        lo++;
      if (le.t + 1 <= r.ack_cyc)
        hi++;
    endfunction

    function bit lost_unresolved();
      for (int j = cq_head; j < cq.size(); j++)
        if (cq[j].optional || cpl_possibly_full(j))
          return 1;
      return 0;
    endfunction

    // ========================================================================
    // Log queue drops
    // ========================================================================

    // entries arrive almost in time order, so the sorted list grows at its end
    function void insert_log_time(longint t);
      int i;
      i = log_times.size();
      while (i > 0 && log_times[i - 1] > t)
        i--;
      log_times.insert(i, t);
    endfunction

    // An entry may find the log queue full only in a burst above the drain
    // rate. New entries are never older than IN_OBS cycles, so the mark of an
    // entry 16 cycles old is final and is not worked out again.
    function void mark_log_drops();
      for (int i = log_final_in; i < log_in.size(); i++)
        log_in[i].drop_ok = burst_at(log_times, log_in[i].t);
      for (int i = log_final_out; i < log_out.size(); i++)
        log_out[i].drop_ok = burst_at(log_times, log_out[i].t + 4);
      while (log_final_in < log_in.size() && log_in[log_final_in].t + 16 < cyc) begin
        if (log_in[log_final_in].drop_ok)
          log_final_drops++;
        log_final_in++;
      end
      while (log_final_out < log_out.size() && log_out[log_final_out].t + 20 < cyc) begin
        if (log_out[log_final_out].drop_ok)
          log_final_drops++;
        log_final_out++;
      end
    endfunction

    function bit burst_at(ref longint times[$], input longint t);
      int hi;
      hi = upper_index(times, t);
      for (int w = 1; w <= 48; w++) begin
        int n;
        n = hi - upper_index(times, t - w);
        if (n >= w + LOG_QUEUE_DEPTH - 3)
          return 1;
      end
      return 0;
    endfunction

    // number of sorted times at or below t
    function int upper_index(ref longint times[$], input longint t);
      int lo, hi;
      lo = 0;
      hi = times.size();
      while (lo < hi) begin
        int mid;
        mid = (lo + hi) / 2;
        if (times[mid] <= t)
          lo = mid + 1;
        else
          hi = mid;
      end
      return lo;
    endfunction

    // the log writes one row per cycle, so a long burst must overflow the queue
    function longint min_log_drops();
      longint times[$];
      longint best, low, v;
      foreach (log_in[i])
        if (!log_in[i].optional)
          times.push_back(log_in[i].t);
      foreach (log_out[i])
        times.push_back(log_out[i].t);
      times.sort();
      best = 0;
      low  = 64'h3fff_ffff_ffff_ffff;
      foreach (times[j]) begin
        if (longint'(j) - times[j] < low)
          low = longint'(j) - times[j];
        v = (longint'(j) - times[j]) - low - 8 - 2 * LOG_QUEUE_DEPTH;
        if (v > best)
          best = v;
      end
      return best;
    endfunction

    function bit log_drops_possible();
      mark_log_drops();
      if (log_final_drops > 0)
        return 1;
      for (int i = log_final_in; i < log_in.size(); i++)
        if (log_in[i].drop_ok)
          return 1;
      for (int i = log_final_out; i < log_out.size(); i++)
        if (log_out[i].drop_ok)
          return 1;
      return 0;
    endfunction

    // rows read back from the log, newest first, against the expected entries
    function void check_log_rows(bit [63:0] rows[$]);
      int ii, io;
      mark_log_drops();
      ii = log_in.size() - 1;
      io = log_out.size() - 1;
      foreach (rows[r]) begin
        bit [63:0] row;
        bit        found;
        row   = rows[r];
        found = 0;
        if (row[6] == 0) begin
          while (ii >= 0) begin
            if (log_in[ii].row_matches(row)) begin
              found = 1;
              ii--;
              break;
            end
            if (!log_in[ii].drop_ok && !log_in[ii].optional) begin
              fail($sformatf("log row %0d from the newest: %h (cause %s), expected %s",
                             r, row, cause_name(row[3:0]), log_in[ii].str()));
              ii--;
              found = 1;
              break;
            end
            ii--;
          end
        end
        else begin
          while (io >= 0) begin
            if (log_out[io].row_matches(row)) begin
              found = 1;
              io--;
              break;
            end
            if (!log_out[io].drop_ok) begin
              fail($sformatf("log row %0d from the newest: %h, expected outbound %s",
                             r, row, log_out[io].str()));
              io--;
              found = 1;
              break;
            end
            io--;
          end
        end
        if (!found)
          fail($sformatf("log row %0d from the newest: %h (cause %s) matches no violation",
                         r, row, cause_name(row[3:0])));
      end
    endfunction

    // ========================================================================
    // reg_irq
    // ========================================================================

    function void irq_obs(longint t, bit v);
      irq_obs_t.push_back(t);
      irq_obs_v.push_back(v);
    endfunction

    function void process_irq(longint now);
      while (irq_obs_t.size() > 0 && irq_obs_t[0] + READ_DEFER <= now) begin
        longint t;
        bit     v;
        bit     must1, all0, settled;
        t = irq_obs_t.pop_front();
        v = irq_obs_v.pop_front();
        if (irq_check_hold)
          continue;
        settled = irq_enable_known && t > irq_enable_ack + IRQ_SETTLE;
        if (any_reset_seen && t < rst_release_edge + IRQ_SETTLE)
          settled = 0;
        if (!settled)
          continue;
        must1 = 0;
        all0  = 1;
        for (int c = 1; c <= 10; c++) begin
          bit d1, d0;
          if (!irq_enable[c])
            continue;
          d1 = first_def_after_clr[c] + EVENT_LATENCY + IRQ_SETTLE < t;
          d0 = last_any[c] + EVENT_LATENCY < irq_clr_lo[c] && t > irq_clr_hi[c] + IRQ_SETTLE;
          if (c == CAUSE_CPL_LOST && lost_unresolved()) begin
            d1 = 0;
            d0 = 0;
          end
          if (d1)
            must1 = 1;
          if (!d0)
            all0 = 0;
        end
        if (must1 && v !== 1'b1)
          fail($sformatf("reg_irq low at core cycle %0d with an enabled status bit set", t));
        if (!must1 && all0 && v !== 1'b0) begin
          fail($sformatf("reg_irq high at core cycle %0d with no enabled status bit set (enable %h)", t, irq_enable));
          if (verbose)
            for (int c = 1; c <= 10; c++)
              $display("  cause %0d: last %0d, clear %0d..%0d", c, last_any[c], irq_clr_lo[c], irq_clr_hi[c]);
        end
      end
    endfunction

    // ========================================================================
    // End of a run
    // ========================================================================

    // queued headers still waiting at a quiet end were lost or are missing
    function void drain_queue();
      for (int j = cq_head; j < cq.size(); j++) begin
        if (cq[j].optional)
          cq[j].status = 3;
        else if (cpl_possibly_full(j))
          declare_lost(j);
        else
          fail($sformatf("queued header never sent: %s (denial sampled at %0d)", hdr_str(cq[j].hdr), cq[j].m));
      end
      cq_head = cq.size();
    endfunction

    // counts read at a quiet end: rows written against counters and drops
    function void check_final(longint count[11], longint drop[11], bit [31:0] log_status);
      longint rows, ev, dr;
      bit     exact;
      ev    = 0;
      dr    = 0;
      exact = !counters_cleared;
      for (int c = 1; c <= 9; c++) begin
        ev += count[c];
        dr += drop[c];
        if (count[c] == 64'hFFFF_FFFF || drop[c] == 64'hFFFF)
          exact = 0;
      end
      rows = ev - dr;
      if (exact && dr < min_log_drops())
        fail($sformatf("%0d log entries dropped, but bursts above the drain rate must drop at least %0d",
                       dr, min_log_drops()));
      if (exact) begin
        if (log_status[7:0] != rows[7:0] || log_status[8] != (rows >= 256))
          fail($sformatf("LOG_STATUS %h, but counters minus drops give %0d rows", log_status[8:0], rows));
      end
      if (pool != 0)
        fail($sformatf("%0d fabric credits still owed at the end", pool));
    endfunction

    function string k_alive_str();
      string s;
      s = "";
      foreach (k_alive[i])
        if (k_alive[i])
          s = {s, $sformatf(" %0d", K_MIN + i)};
      return s;
    endfunction

  endclass

endpackage
