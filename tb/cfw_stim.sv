// ============================================================================
// cfw_stim.sv : policy, adapter and fabric models of the bench
// ============================================================================

`timescale 1ns/1ps

package cfw_stim_pkg;

  import cfw_ref_pkg::*;

  // ==========================================================================
  // Random numbers (own generator, the same in every simulator)
  // ==========================================================================

  class cfw_rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      repeat (4)
        void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int n);
      if (n <= 1)
        return 0;
      return int'(next() % 64'(n));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function beat_t beat();
      beat_t b;
      for (int i = 0; i < 8; i++)
        b[64*i +: 64] = next();
      return b;
    endfunction
  endclass

  // ==========================================================================
  // Generation kinds
  // ==========================================================================

  typedef enum int {
    G_NULL,
    G_READ,
    G_WRITE,
    G_WB,
    G_SNOOP,
    G_RESP,
    G_CPL,
    G_DENY_SRC,
    G_DENY_ADDR,
    G_DENY_REGION,
    G_DENY_HOME,
    G_DENY_PERM,
    G_SNOOP_DENY,
    G_RESP_UNEXP,
    G_RESP_STATE,
    G_RESP_LINE,
    G_RESP_SRC,
    G_RESP_DUP,
    G_MAL_RSV,
    G_MAL_DP,
    G_CPL_DENY
  } gen_kind_t;

  // ==========================================================================
  // Policy loaded by software
  // ==========================================================================

  class cfw_policy_set;
    bit [31:0]   link;
    bit [7:0]    src_lo, src_hi, cpl_src;
    bit [1:0]    local_die, peer_die;
    bit [15:0]   region[16];
    bit [127:0]  agent_perm[4];
    int          local_regions[$];
    int          peer_regions[$];
    int          other_regions[$];
    int          invalid_regions[$];

    function new();
    endfunction

    function void set_link(bit [7:0] lo, bit [7:0] hi, bit [1:0] loc, bit [1:0] peer, bit [7:0] cs);
      src_lo    = lo;
      src_hi    = hi;
      local_die = loc;
      peer_die  = peer;
      cpl_src   = cs;
      link      = {cs, 4'h0, peer, loc, hi, lo};
    endfunction

    // regions 0 to 15 with every role, classes and permissions from the seed
    function void build(cfw_rng rng);
      int roles[16];
      set_link(8'h40, 8'h5F, 2'd1, 2'd2, 8'hC3);
      for (int i = 0; i < 16; i++)
        roles[i] = (i < 8) ? 0 : (i < 12) ? 1 : (i < 14) ? 2 : 3;
      for (int i = 15; i > 0; i--) begin
        int j, t;
        j        = rng.below(i + 1);
        t        = roles[i];
        roles[i] = roles[j];
        roles[j] = t;
      end
      for (int i = 0; i < 16; i++)
        region[i] = make_region(roles[i], rng.below(32), rng);
      agent_perm[0] = '1;
      for (int a = 1; a < 4; a++)
        for (int b = 0; b < 128; b++)
          agent_perm[a][b] = rng.chance(70);
      derive();
    endfunction

    function bit [15:0] make_region(int role, int cls, cfw_rng rng);
      bit [15:0] e;
      e       = '0;
      e[15:8] = rng.next();
      e[7:3]  = cls;
      case (role)
        0: begin e[0] = 1; e[2:1] = local_die; end
        1: begin e[0] = 1; e[2:1] = peer_die;  end
        2: begin e[0] = 1; e[2:1] = 2'd3;      end
        default: begin e[0] = 0; e[2:1] = local_die; end
      endcase
      return e;
    endfunction

    function void derive();
      local_regions.delete();
      peer_regions.delete();
      other_regions.delete();
      invalid_regions.delete();
      for (int r = 0; r < 16; r++) begin
        if (!region[r][0])
          invalid_regions.push_back(r);
        else if (region[r][2:1] == local_die)
          local_regions.push_back(r);
        else if (region[r][2:1] == peer_die)
          peer_regions.push_back(r);
        else
          other_regions.push_back(r);
      end
    endfunction

    function bit [63:0] home_row(int row);
      return {region[4*row+3], region[4*row+2], region[4*row+1], region[4*row]};
    endfunction

    function bit allowed(int agent, int r, int pbit);
      return agent_perm[agent][4*region[r][7:3] + pbit];
    endfunction
  endclass

  // ==========================================================================
  // Outbound snoop waiting for its response
  // ==========================================================================

  class cfw_snoop;
    int          tag;
    bit [57:0]   line;
    bit [3:0]    mask;
    bit [7:0]    src;
    bit [7:0]    dst;
    longint      sent;
    bit          answered;
    longint      answered_at;
    hdr_t        answer;
  endclass

  // ==========================================================================
  // Header factory
  // ==========================================================================

  class cfw_headers;
    cfw_rng        rng;
    cfw_policy_set pol;
    cfw_snoop      open[$];
    cfw_snoop      done[$];
    int            tags;
    int            resp_delay;
    int            discard_pct;

    function new(cfw_rng r, cfw_policy_set p, int tags_);
      rng        = r;
      pol        = p;
      tags       = tags_;
      resp_delay = 2;
      discard_pct = 4;
    endfunction

    function bit [63:0] addr_in(int r);
      bit [63:0] a;
      a         = rng.next();
      a[63:38]  = '0;
      a[37:28]  = r;
      return a;
    endfunction

    function bit [7:0] agent_src(int a);
      return pol.src_lo + 8'(a);
    endfunction

    function bit [7:0] src_in_range();
      return pol.src_lo + 8'(rng.below(pol.src_hi - pol.src_lo + 1));
    endfunction

    function bit [7:0] src_out_of_range();
      bit [7:0] s;
      do
        s = rng.next();
      while (s >= pol.src_lo && s <= pol.src_hi);
      return s;
    endfunction

    function int pick(ref int q[$]);
      return q[rng.below(q.size())];
    endfunction

    // a fresh header with random reserved and unused fields
    function hdr_t base(bit [3:0] op, bit dp);
      hdr_t h;
      h        = {rng.next(), rng.next()};
      h[3:0]   = op;
      h[4]     = dp;
      h[5]     = 0;
      h[101:64] = h[101:64];
      h[127:102] = '0;
      return h;
    endfunction

    function hdr_t user(int cls_pbit, bit [3:0] op, bit dp, int agent, int r);
      hdr_t h;
      h          = base(op, dp);
      h[15:8]    = agent_src(agent);
      h[127:64]  = addr_in(r);
      return h;
    endfunction

    function bit [3:0] op_for(gen_kind_t k, output bit dp);
      bit [3:0] op;
      case (k)
        G_READ:  op = OP_RD_SHARED;
        G_WRITE: op = rng.chance(50) ? OP_RD_UNIQUE : OP_WR_LINE;
        G_WB:    op = rng.chance(50) ? OP_WB_DIRTY : OP_EVICT_CLEAN;
        default: op = rng.chance(50) ? OP_SNP_SHARED : OP_SNP_INV;
      endcase
      dp = op_has_data(op);
      return op;
    endfunction

    // a permitted request, writeback or snoop
    function hdr_t legal_user(gen_kind_t k);
      bit [3:0] op;
      bit       dp;
      int       pbit, agent, r;
      op   = op_for(k, dp);
      pbit = perm_bit_of(op);
      for (int tries = 0; tries < 16; tries++) begin
        agent = rng.below(4);
        r     = (k == G_SNOOP) ? pick(pol.peer_regions) : pick(pol.local_regions);
        if (pol.allowed(agent, r, pbit))
          return user(0, op, dp, agent, r);
      end
      r = (k == G_SNOOP) ? pick(pol.peer_regions) : pick(pol.local_regions);
      return user(0, op, dp, 0, r);
    endfunction

    function hdr_t legal_cpl();
      hdr_t     h;
      bit [3:0] op;
      case (rng.below(4))
        0:       op = OP_COMP;
        1:       op = OP_COMP_DATA;
        2:       op = OP_COMP_ERR;
        default: op = OP_CREDIT;
      endcase
      h       = base(op, op_has_data(op));
      h[15:8] = src_in_range();
      h[127:64] = rng.next();
      return h;
    endfunction

    function hdr_t denied(gen_kind_t k);
      hdr_t     h;
      bit [3:0] op;
      bit       dp;
      int       r, agent, pbit;
      op = op_for(rng.chance(20) ? G_SNOOP : (rng.chance(50) ? G_READ : (rng.chance(50) ? G_WRITE : G_WB)), dp);
      if (k == G_SNOOP_DENY)
        op = op_for(G_SNOOP, dp);
      pbit = perm_bit_of(op);
      r    = (op_class(op) == CLASS_SNOOP) ? pick(pol.peer_regions) : pick(pol.local_regions);
      h    = user(0, op, dp, rng.below(4), r);
      case (k)
        G_DENY_SRC:    h[15:8] = src_out_of_range();
        G_DENY_ADDR:   h[127:102] = 26'(rng.below(1 << 20) + 1);
        G_DENY_REGION: h[127:64] = addr_in(rng.chance(50) ? pick(pol.invalid_regions) : 16 + rng.below(1008));
        G_DENY_HOME:   h[127:64] = addr_in(rng.chance(50) ? pick(pol.other_regions)
                                           : (op_class(op) == CLASS_SNOOP ? pick(pol.local_regions)
                                                                         : pick(pol.peer_regions)));
        G_DENY_PERM: begin
          agent   = 4 + rng.below(pol.src_hi - pol.src_lo - 3);
          h[15:8] = agent_src(agent);
          for (int tries = 0; tries < 16; tries++) begin
            int a;
            a = 1 + rng.below(3);
            if (!pol.allowed(a, r, pbit)) begin
              h[15:8] = agent_src(a);
              break;
            end
          end
        end
        default: ;
      endcase
      return h;
    endfunction

    function hdr_t malformed(gen_kind_t k);
      hdr_t h;
      if (k == G_MAL_RSV) begin
        h = base(4'hD + 4'(rng.below(3)), rng.chance(50));
        h[15:8] = src_in_range();
        return h;
      end
      case (rng.below(3))
        0:       h = legal_user(G_READ);
        1:       h = legal_user(G_WB);
        default: h = legal_user(G_SNOOP);
      endcase
      h[4] = ~h[4];
      if (rng.chance(30)) begin
        h = legal_cpl();
        h[4] = ~h[4];
      end
      return h;
    endfunction

    function hdr_t cpl_denied();
      hdr_t h;
      h       = legal_cpl();
      h[15:8] = src_out_of_range();
      return h;
    endfunction

    // ----- responses -----

    function cfw_snoop ready_snoop(longint now);
      foreach (open[i])
        if (!open[i].answered && open[i].sent + OUT_LATENCY + resp_delay <= now)
          return open[i];
      return null;
    endfunction

    function hdr_t response_to(cfw_snoop s, gen_kind_t k);
      hdr_t    h;
      int      st;
      bit      dp;
      dp = rng.chance(40);
      h  = base(OP_SNP_RESP, dp);
      h[15:8]  = src_in_range();
      h[23:16] = s.src;
      h[33:24] = s.tag;
      h[127:64] = {s.line, 6'(rng.next())};
      do
        st = rng.below(4);
      while (!s.mask[st]);
      h[37:34] = {2'(rng.next()), 2'(st)};
      case (k)
        G_RESP_STATE: begin
          if (s.mask != 4'hF) begin
            do
              st = rng.below(4);
            while (s.mask[st]);
            h[35:34] = st;
          end
          else
            h[127:70] = ~s.line;
        end
        G_RESP_LINE: h[127:70] = s.line ^ (58'h1 << rng.below(58));
        G_RESP_SRC:  h[15:8] = src_out_of_range();
        default: ;
      endcase
      return h;
    endfunction

    // a response for an open snoop, or an unexpected one when none is ready
    function hdr_t response(gen_kind_t k, longint now);
      cfw_snoop s;
      hdr_t     h;
      if (k == G_RESP_DUP && done.size() > 0) begin
        s = done[rng.below(done.size())];
        return s.answer;
      end
      s = ready_snoop(now);
      if (s == null && k != G_RESP_UNEXP)
        return legal_user(G_READ);
      if (k == G_RESP_UNEXP) begin
        h = base(OP_SNP_RESP, rng.chance(40));
        h[15:8] = src_in_range();
        h[33:24] = tags + rng.below(1024 - tags);
        return h;
      end
      h          = response_to(s, k);
      s.answered = 1;
      s.answered_at = now;
      s.answer   = h;
      return h;
    endfunction

    function void note_snoop(int tag, bit [57:0] line, bit [3:0] mask, bit [7:0] src, bit [7:0] dst, longint now);
      cfw_snoop s;
      foreach (open[i])
        if (open[i].tag == tag) begin
          open.delete(i);
          break;
        end
      s          = new;
      s.tag      = tag;
      s.line     = line;
      s.mask     = mask;
      s.src      = src;
      s.dst      = dst;
      s.sent     = now;
      s.answered = 0;
      open.push_back(s);
    endfunction

    // answered snoops leave the open list; their tags go back to the fabric
    function void retire(longint now, ref bit tag_busy[1024]);
      for (int i = open.size() - 1; i >= 0; i--) begin
        if (open[i].answered && open[i].answered_at + 16 <= now) begin
          tag_busy[open[i].tag] = 0;
          done.push_back(open[i]);
          if (done.size() > 32)
            void'(done.pop_front());
          open.delete(i);
        end
        else if (!open[i].answered && open[i].sent + 600 <= now) begin
          tag_busy[open[i].tag] = 0;
          open.delete(i);
        end
      end
    endfunction

    // a null slot: opcode 0, often with other bits set, dp among them
    function hdr_t null_slot();
      hdr_t h;
      if (rng.chance(50))
        return '0;
      h      = {rng.next(), rng.next()};
      h[3:0] = 4'h0;
      return h;
    endfunction

    // a legal header with its discard bit already set passes unchanged
    function hdr_t maybe_discard(hdr_t h);
      if (rng.chance(discard_pct))
        h[5] = 1'b1;
      return h;
    endfunction

    function hdr_t make(gen_kind_t k, longint now);
      case (k)
        G_NULL:        return null_slot();
        G_READ, G_WRITE, G_WB, G_SNOOP: return maybe_discard(legal_user(k));
        G_CPL:         return maybe_discard(legal_cpl());
        G_RESP, G_RESP_UNEXP, G_RESP_STATE, G_RESP_LINE, G_RESP_SRC, G_RESP_DUP:
                       return response(k, now);
        G_MAL_RSV, G_MAL_DP: return malformed(k);
        G_CPL_DENY:    return cpl_denied();
        default:       return denied(k);
      endcase
    endfunction
  endclass

  // ==========================================================================
  // Register access waiting for the register port
  // ==========================================================================

  class cfw_reg_job;
    bit          write;
    bit [15:0]   addr;
    bit [31:0]   wdata;
    bit [31:0]   rdata;
    bit          done;
    bit          idle;
  endclass

  // ==========================================================================
  // Beat with its timing
  // ==========================================================================

  class cfw_item;
    beat_t       data;
    bit          valid;
    longint      at;
    int          ndata;
    longint      sent_at = -1;
  endclass

  // ==========================================================================
  // Adapter (west): obeys fdi_rx_ready, starts on a header beat
  // ==========================================================================

  class cfw_adapter;
    cfw_rng      rng;
    cfw_headers  hf;
    cfw_item     script[$];
    int          mode;          // 0 idle, 1 random, 2 full header beats
    int          idle_pct;
    int          gap_pct;
    int          null_pct;
    int          weight[gen_kind_t];
    int          owe;
    beat_t       owed_data[$];
    bit          garbage;
    longint      sent_beats;

    function new(cfw_rng r, cfw_headers h);
      rng        = r;
      hf         = h;
      mode       = 0;
      idle_pct   = 10;
      gap_pct    = 5;
      null_pct   = 10;
      owe        = 0;
      garbage    = 0;
      sent_beats = 0;
    endfunction

    function void set_weights_legal();
      weight.delete();
      weight[G_READ]  = 30;
      weight[G_WRITE] = 20;
      weight[G_WB]    = 15;
      weight[G_SNOOP] = 10;
      weight[G_RESP]  = 15;
      weight[G_CPL]   = 10;
    endfunction

    function gen_kind_t draw();
      int total, x;
      total = 0;
      foreach (weight[k])
        total += weight[k];
      x = rng.below(total);
      foreach (weight[k]) begin
        if (x < weight[k])
          return k;
        x -= weight[k];
      end
      return G_NULL;
    endfunction

    function beat_t header_beat(longint now, int nulls);
      beat_t b;
      b = '0;
      for (int s = 0; s < 4; s++) begin
        hdr_t h;
        if (rng.chance(nulls))
          h = hf.null_slot();
        else
          h = hf.make(draw(), now);
        b[128*s +: 128] = h;
      end
      return b;
    endfunction

    function void push(beat_t b);
      cfw_item it;
      it       = new;
      it.data  = b;
      it.valid = 1;
      it.at    = 0;
      script.push_back(it);
    endfunction

    function void push_idle(int n);
      repeat (n) begin
        cfw_item it;
        it       = new;
        it.valid = 0;
        it.at    = 0;
        script.push_back(it);
      end
    endfunction

    // a header beat and its data beats, the data random
    function void push_group(beat_t hdr);
      push(hdr);
      for (int s = 0; s < 4; s++)
        if (announces_data(slot_of(hdr, s)))
          push(rng.beat());
    endfunction

    function void flush();
      script.delete();
      owe = 0;
    endfunction

    // the beat driven for the next edge
    function void drive(longint now, bit ready, output bit v, output beat_t d);
      v = 0;
      d = rng.beat();
      if (!ready) begin
        if (garbage) begin
          v = rng.chance(60);
        end
        return;
      end
      if (owe > 0) begin
        if (mode == 1 && rng.chance(gap_pct))
          return;
        v = 1;
        owe--;
        sent_beats++;
        return;
      end
      if (script.size() > 0) begin
        if (script[0].at > now + 1)
          return;
        v = script[0].valid;
        if (v) begin
          d = script[0].data;
          script[0].sent_at = now + 1;
        end
        void'(script.pop_front());
        if (v)
          sent_beats++;
        return;
      end
      if (mode == 0)
        return;
      if (mode == 1 && rng.chance(idle_pct))
        return;
      d = header_beat(now, mode == 2 ? 0 : null_pct);
      v = 1;
      owe = data_count(d);
      sent_beats++;
    endfunction
  endclass

  // ==========================================================================
  // Fabric (east): beat credits, whole message groups without gaps
  // ==========================================================================

  class cfw_fabric;
    cfw_rng      rng;
    cfw_headers  hf;
    int          tags;
    int          banks;
    int          credits;
    int          owe;
    cfw_item     script[$];
    int          mode;          // 0 idle, 1 random, 2 saturated full beats
    int          idle_pct;
    int          null_pct;
    int          snoop_pct;
    int          dp_pct;
    bit          tag_busy[1024];
    longint      sent_beats;
    longint      violations;

    function new(cfw_rng r, cfw_headers h, int tags_);
      rng       = r;
      hf        = h;
      tags      = tags_;
      banks     = (tags_ + 127) / 128;
      if (banks < 2)
        banks = 2;
      credits   = 0;
      owe       = 0;
      mode      = 0;
      idle_pct  = 20;
      null_pct  = 25;
      snoop_pct = 15;
      dp_pct    = 30;
      sent_beats = 0;
      violations = 0;
      foreach (tag_busy[i])
        tag_busy[i] = 0;
    endfunction

    function void reset();
      credits = 0;
      owe     = 0;
      script.delete();
      foreach (tag_busy[i])
        tag_busy[i] = 0;
      hf.open.delete();
      hf.done.delete();
    endfunction

    function int free_tag(int bank);
      for (int tries = 0; tries < 64; tries++) begin
        int t;
        t = rng.below(tags / banks) * banks + bank;
        if (t < tags && !tag_busy[t])
          return t;
      end
      return -1;
    endfunction

    function hdr_t snoop(int tag, longint now);
      hdr_t h;
      h          = {rng.next(), rng.next()};
      h[3:0]     = rng.chance(50) ? OP_SNP_SHARED : OP_SNP_INV;
      h[4]       = 0;
      h[5]       = 0;
      h[33:24]   = tag;
      h[37:34]   = 4'(1 + rng.below(15));
      h[127:102] = '0;
      tag_busy[tag] = 1;
      hf.note_snoop(tag, h[127:70], h[37:34], h[15:8], h[23:16], now);
      return h;
    endfunction

    function hdr_t other_header();
      hdr_t     h;
      bit [3:0] op;
      int       x;
      x = rng.below(100);
      if (x < 20)      op = OP_RD_SHARED;
      else if (x < 30) op = OP_RD_UNIQUE;
      else if (x < 40) op = OP_WR_LINE;
      else if (x < 48) op = OP_WB_DIRTY;
      else if (x < 55) op = OP_EVICT_CLEAN;
      else if (x < 65) op = OP_COMP;
      else if (x < 75) op = OP_COMP_DATA;
      else if (x < 80) op = OP_COMP_ERR;
      else if (x < 88) op = OP_CREDIT;
      else if (x < 96) op = OP_SNP_RESP;
      else             op = 4'hD + 4'(rng.below(3));
      h      = {rng.next(), rng.next()};
      h[3:0] = op;
      if (op == OP_SNP_RESP || op >= 4'hD)
        h[4] = rng.chance(dp_pct);
      else
        h[4] = op_has_data(op) && rng.chance(dp_pct * 2) ? 1'b1 : op_has_data(op) && rng.chance(50);
      if (!op_has_data(op) && op != OP_SNP_RESP && op < 4'hD)
        h[4] = 0;
      return h;
    endfunction

    function beat_t header_beat(longint now, int nulls);
      beat_t b;
      bit    bank_used[4];
      foreach (bank_used[i])
        bank_used[i] = 0;
      b = '0;
      for (int s = 0; s < 4; s++) begin
        hdr_t h;
        if (rng.chance(nulls)) begin
          h = hf.null_slot();
        end
        else if (rng.chance(snoop_pct)) begin
          int bank, t;
          bank = rng.below(banks);
          t    = bank_used[bank] ? -1 : free_tag(bank);
          if (t >= 0) begin
            bank_used[bank] = 1;
            h = snoop(t, now);
          end
          else
            h = other_header();
        end
        else
          h = other_header();
        b[128*s +: 128] = h;
      end
      return b;
    endfunction

    function void push(beat_t b, longint at);
      void'(push_item(b, at));
    endfunction

    // the header beat's item, whose sent_at gives the edge that samples it
    function cfw_item push_item(beat_t b, longint at);
      cfw_item it;
      it       = new;
      it.data  = b;
      it.valid = 1;
      it.at    = at;
      it.ndata = data_count(b);
      script.push_back(it);
      for (int s = 0; s < 4; s++)
        if (announces_data(slot_of(b, s))) begin
          cfw_item dit;
          dit       = new;
          dit.data  = rng.beat();
          dit.valid = 1;
          dit.at    = 0;
          dit.ndata = -1;
          script.push_back(dit);
        end
      return it;
    endfunction

    function void take_credit();
      credits++;
    endfunction

    // the beat driven for the next edge
    function void drive(longint now, output bit v, output beat_t d);
      v = 0;
      d = rng.beat();
      if (owe > 0) begin
        // a scripted gap inside a message breaks the fabric's contract on
        // purpose, to show that no queued header goes into it
        if (script.size() > 0 && script[0].ndata < 0 && script[0].at > now + 1)
          return;
        if (script.size() > 0 && script[0].ndata < 0) begin
          d = script[0].data;
          script[0].sent_at = now + 1;
          void'(script.pop_front());
        end
        if (credits < 1)
          violations++;
        v = 1;
        credits--;
        owe--;
        sent_beats++;
        return;
      end
      if (script.size() > 0) begin
        if (script[0].at > now + 1)
          return;
        if (credits < 1 + script[0].ndata)
          return;
        d   = script[0].data;
        owe = script[0].ndata;
        script[0].sent_at = now + 1;
        void'(script.pop_front());
        v = 1;
        credits--;
        sent_beats++;
        return;
      end
      if (mode == 0)
        return;
      if (mode == 1 && rng.chance(idle_pct))
        return;
      d = header_beat(now, mode == 2 ? 0 : null_pct);
      if (credits < 1 + data_count(d)) begin
        // drop the snoops of a beat that cannot go
        for (int s = 0; s < 4; s++) begin
          hdr_t h;
          h = slot_of(d, s);
          if (f_op(h) == OP_SNP_SHARED || f_op(h) == OP_SNP_INV) begin
            tag_busy[f_tag(h)] = 0;
            foreach (hf.open[i])
              if (hf.open[i].tag == f_tag(h) && hf.open[i].sent == now) begin
                hf.open.delete(i);
                break;
              end
          end
        end
        return;
      end
      v = 1;
      owe = data_count(d);
      credits--;
      sent_beats++;
    endfunction
  endclass

endpackage
