// ============================================================================
// cfw_outbound.sv : outbound pipeline, completion merge and credit return
// ============================================================================

module cfw_outbound
  import cfw_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,
  input  logic                            port_valid,
  input  logic                            o1_valid,
  input  logic [BEAT_BITS-1:0]            o1_data,
  output logic                            credit,
  output logic                            o3_valid,
  output logic [BEAT_BITS-1:0]            o3_data,
  output logic [SLOTS-1:0]                snoop_valid,
  output logic [SLOTS-1:0][TAG_BITS-1:0]  snoop_tag,
  output logic [SLOTS-1:0][LINE_BITS-1:0] snoop_line,
  output logic [SLOTS-1:0][3:0]           snoop_allowed,
  input  logic [SLOTS-1:0]                snoop_refused,
  output logic [SLOTS-1:0]                log_valid,
  output log_row_t [SLOTS-1:0]            log_row,
  input  logic                            queue_not_empty,
  input  cpl_entry_t [SLOTS-1:0]          queue_head,
  input  logic [2:0]                      queue_count,
  output logic [2:0]                      queue_pop
);

  // Withholding takes every beat until the fabric's four spare credits are
  // held back or an idle edge comes, then the first beat of every three
  localparam logic [2:0] INITIAL_CREDITS = 3'd6;
  localparam logic [2:0] SPARE_CREDITS   = 3'd4;
  localparam logic [1:0] WITHHOLD_LAST   = 2'd2;

  logic [SLOTS-1:0][SLOT_BITS-1:0] o1_slots;
  logic [SLOTS-1:0][3:0]           o1_opcode;
  logic [SLOTS-1:0]                o1_null;
  logic [SLOTS-1:0]                o1_announces;
  logic                            o1_header;
  logic [2:0]                      announced;
  logic [2:0]                      data_owed;
  logic                            nothing_owed;

  logic [SLOTS-1:0]                o1_free;
  logic [SLOTS-1:0][SLOTS-1:0]     o1_free_rank;
  logic [2:0]                      o1_free_count;

  logic                            o2_valid;
  logic [SLOTS-1:0][SLOTS-1:0]     o2_free_rank;
  logic [2:0]                      o2_free_count;
  logic                            o3_load;
  logic [SLOTS-1:0][SLOT_BITS-1:0] o2_slots;
  logic [SLOTS-1:0]                o2_clk;

  logic [SLOTS-1:0]                queued;
  logic [SLOTS-1:0]                take;
  logic [SLOTS-1:0][SLOT_BITS-1:0] queued_header;
  logic [SLOTS-1:0][SLOT_BITS-1:0] merged;
  logic [SLOTS-1:0][SLOT_BITS-1:0] o3_slots;
  logic [SLOTS-1:0]                o3_clk;

  logic [2:0]                      owed;
  logic [2:0]                      withheld;
  logic [1:0]                      beat_phase;
  logic                            idle_seen;
  logic                            withhold;
  logic                            release_one;
  logic [2:0]                      due;

  // ==========================================================================
  // O1 decode
  // ==========================================================================

  assign o1_slots     = o1_data;
  assign nothing_owed = data_owed == 3'd0;
  assign o1_header    = nothing_owed;

  always_comb begin
    announced = 3'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      o1_opcode[slot]    = o1_slots[slot][OPCODE_LSB +: 4];
      o1_null[slot]      = o1_opcode[slot] == OP_NULL;
      o1_announces[slot] = !o1_null[slot] && o1_slots[slot][DP_BIT];
      announced          = announced + 3'(o1_announces[slot]);
    end
  end

  // Framing
  always_ff @(posedge clk) begin
    if (!rst_n)
      data_owed <= 3'd0;
    else if (o1_valid && o1_header)
      data_owed <= announced;
    else if (o1_valid)
      data_owed <= data_owed - 3'd1;
  end

  // ==========================================================================
  // Snoop record
  // ==========================================================================

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      snoop_valid[slot]   = o1_valid && o1_header &&
                            (o1_opcode[slot] == OP_SNP_SHARED || o1_opcode[slot] == OP_SNP_INV);
      snoop_tag[slot]     = o1_slots[slot][TAG_LSB +: TAG_BITS];
      snoop_line[slot]    = o1_slots[slot][LINE_LSB +: LINE_BITS];
      snoop_allowed[slot] = o1_slots[slot][STATE_LSB +: 4];
    end
  end

  // ==========================================================================
  // Free slots
  // ==========================================================================

  // Each free slot gets its rank among the free slots of the beat one-hot,
  // a cycle ahead of the merge, so that the merge only compares it with the
  // queue count.
  assign o1_free = o1_valid ? (o1_null & {SLOTS{o1_header}}) : {SLOTS{nothing_owed}};

  always_comb begin
    o1_free_count = 3'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      o1_free_rank[slot] = o1_free[slot] ? SLOTS'(1) << o1_free_count[1:0] : '0;
      o1_free_count      = o1_free_count + 3'(o1_free[slot]);
    end
  end

  // ==========================================================================
  // O2 rank
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o2_valid      <= 1'b0;
      o2_free_count <= 3'd0;
      o3_load       <= 1'b0;
      log_valid     <= '0;
    end else begin
      o2_valid      <= o1_valid;
      o2_free_count <= o1_free_count;
      o3_load       <= o1_valid || nothing_owed;
      log_valid     <= snoop_valid & snoop_refused;
    end
  end

  // Slot k can only have ranks 0 to k
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_rank

    logic [slot:0] rank;

    always_ff @(posedge clk) begin
      if (!rst_n)
        rank <= '0;
      else
        rank <= o1_free_rank[slot][slot:0];
    end

    assign o2_free_rank[slot] = SLOTS'(rank);

  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_o2

    logic [SLOT_BITS-1:0] data;

    cfw_clock_gate u_gate (
      .clk         (clk),
      .enable      (o1_valid),
      .test_enable (test_enable),
      .gated_clk   (o2_clk[slot])
    );

    always_ff @(posedge o2_clk[slot]) begin
      data <= o1_slots[slot];
    end

    assign o2_slots[slot] = data;

  end

  // Refused snoop rows
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      log_row[slot]          = '0;
      log_row[slot].cause    = CAUSE_FABRIC_SNOOP;
      log_row[slot].slot     = 2'(slot);
      log_row[slot].outbound = 1'b1;
      log_row[slot].opcode   = o2_slots[slot][OPCODE_LSB +: 4];
      log_row[slot].src      = o2_slots[slot][SRC_LSB +: 8];
      log_row[slot].tag      = o2_slots[slot][TAG_LSB +: TAG_BITS];
      log_row[slot].line     = o2_slots[slot][LINE_LSB +: 34];
    end
  end

  // ==========================================================================
  // Completion merge
  // ==========================================================================

  // Queued headers
  always_comb begin
    for (int entry = 0; entry < SLOTS; entry++) begin
      queued_header[entry]                          = '0;
      queued_header[entry][DST_LSB +: 8]            = queue_head[entry].dst;
      queued_header[entry][TAG_LSB +: TAG_BITS]     = queue_head[entry].tag;
      queued_header[entry][SRC_LSB +: 8]            = queue_head[entry].src;
      if (queue_head[entry].snoop_resp) begin
        queued_header[entry][OPCODE_LSB +: 4]       = OP_SNP_RESP;
        queued_header[entry][LINE_LSB +: LINE_BITS] = queue_head[entry].line;
      end else begin
        queued_header[entry][OPCODE_LSB +: 4]       = OP_COMP_ERR;
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < SLOTS; entry++)
      queued[entry] = queue_count > 3'(entry);
  end

  assign queue_pop = o2_free_count < queue_count ? o2_free_count : queue_count;

  // An idle cycle that receives an entry becomes a header beat, so its
  // untaken slots are zero rather than the stale O2 data.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      take[slot]   = |(o2_free_rank[slot] & queued);
      merged[slot] = '0;
      if (!take[slot] && o2_valid)
        merged[slot] = o2_slots[slot];
      for (int entry = 0; entry < SLOTS; entry++) begin
        if (o2_free_rank[slot][entry] && queued[entry])
          merged[slot] = merged[slot] | queued_header[entry];
      end
    end
  end

  // ==========================================================================
  // O3 rank
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      o3_valid <= 1'b0;
    else
      o3_valid <= o2_valid || queue_pop != 3'd0;
  end

  // O3 also loads on idle cycles without an entry, so o3_data only holds a
  // beat while o3_valid is set and the O4 flops must load on o3_valid alone.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_o3

    logic [SLOT_BITS-1:0] data;

    cfw_clock_gate u_gate (
      .clk         (clk),
      .enable      (o3_load),
      .test_enable (test_enable),
      .gated_clk   (o3_clk[slot])
    );

    always_ff @(posedge o3_clk[slot]) begin
      data <= merged[slot];
    end

    assign o3_slots[slot] = data;

  end

  assign o3_data = o3_slots;

  // ==========================================================================
  // Beat credits
  // ==========================================================================

  // port_valid is the raw port, so a beat's credit is owed at the edge that
  // samples it into O1 and is returned in the cycle after.
  assign withhold    = port_valid && queue_not_empty && (beat_phase == 2'd0 || (!idle_seen && withheld < SPARE_CREDITS));
  assign release_one = !port_valid && withheld != 3'd0;
  assign due         = owed + 3'(port_valid && !withhold) + 3'(release_one);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit     <= 1'b0;
      owed       <= INITIAL_CREDITS;
      withheld   <= 3'd0;
      beat_phase <= 2'd0;
      idle_seen  <= 1'b0;
    end else begin
      credit <= due != 3'd0;
      if (due != 3'd0)
        owed <= due - 3'd1;
      else
        owed <= 3'd0;

      if (withhold)
        withheld <= withheld + 3'd1;
      else if (release_one)
        withheld <= withheld - 3'd1;

      if (!queue_not_empty)
        idle_seen <= 1'b0;
      else if (!port_valid)
        idle_seen <= 1'b1;

      if (!queue_not_empty)
        beat_phase <= 2'd0;
      else if (port_valid && beat_phase == WITHHOLD_LAST)
        beat_phase <= 2'd0;
      else if (port_valid)
        beat_phase <= beat_phase + 2'd1;
    end
  end

endmodule
