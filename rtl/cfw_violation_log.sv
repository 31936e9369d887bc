// ============================================================================
// cfw_violation_log.sv : violation log queue, log macro and counters
// ============================================================================

module cfw_violation_log
  import cfw_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic [2*SLOTS-1:0]      event_valid,
  input  log_row_t [2*SLOTS-1:0]  event_row,
  input  logic [2:0]              cpl_lost_count,
  input  logic                    log_read,
  input  logic [7:0]              log_index,
  output logic [63:0]             log_data,
  output logic                    log_data_valid,
  output logic [7:0]              write_ptr,
  output logic                    wrapped,
  output logic [CAUSES-1:0][31:0] count,
  input  logic [CAUSES-1:0]       count_clear,
  output logic [CAUSES-1:0][15:0] drop,
  input  logic [CAUSES-1:0]       drop_clear,
  output logic [CAUSES-1:0]       cause_event
);

  localparam int EVENTS = 2 * SLOTS;
  localparam int DEPTH  = 8;

  logic [2:0]                     head_ptr;
  logic [2:0]                     tail_ptr;
  logic [3:0]                     occupancy;
  logic                           drain;
  logic [4:0]                     room;

  logic [3:0]                     valid_count;
  logic [EVENTS-1:0][2:0]         rank;
  logic [EVENTS-1:0][2:0]         target;
  logic [EVENTS-1:0]              accept;
  logic [3:0]                     accept_count;

  log_row_t [DEPTH-1:0]           entry_write_data;
  logic [DEPTH-1:0]               entry_write;
  logic [DEPTH-1:0]               entry_clk;
  log_row_t [DEPTH-1:0]           store;

  logic                           macro_enable;
  logic [7:0]                     macro_row;
  logic [63:0]                    macro_read_data;
  logic                           read_pending;
  logic                           log_data_clk;

  logic [EVENTS-1:0]              event_seen;
  logic [EVENTS-1:0]              event_dropped;
  logic [EVENTS-1:0][3:0]         event_cause;
  logic [2:0]                     lost_seen;
  logic [CAUSES-1:0][3:0]         cause_hits;
  logic [CAUSES-1:0][3:0]         cause_drops;

  // ==========================================================================
  // Queue insertion
  // ==========================================================================

  // The drain leaves first, so a full queue that drains this cycle takes one
  // more entry.
  assign drain = occupancy != 4'd0 && !log_read;
  assign room  = 5'(DEPTH) + 5'(drain) - 5'(occupancy);

  always_comb begin
    valid_count = 4'd0;
    for (int source = 0; source < EVENTS; source++) begin
      rank[source]   = valid_count[2:0];
      target[source] = tail_ptr + rank[source];
      accept[source] = event_valid[source] && 5'(rank[source]) < room;
      valid_count    = valid_count + 4'(event_valid[source]);
    end
  end

  always_comb begin
    accept_count = 4'd0;
    for (int source = 0; source < EVENTS; source++)
      accept_count = accept_count + 4'(accept[source]);
  end

  // Valid events have distinct ranks, so each entry selects at most one.
  always_comb begin
    entry_write_data = '0;
    entry_write      = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int source = 0; source < EVENTS; source++) begin
        if (event_valid[source] && target[source] == 3'(entry))
          entry_write_data[entry] = entry_write_data[entry] | event_row[source];
        if (accept[source] && target[source] == 3'(entry))
          entry_write[entry] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Queue store
  // ==========================================================================

  // The write enables depend on this cycle's events and drain, so they are
  // decoded from flops rather than taken straight from one.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry

    log_row_t data;

    cfw_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[entry]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      data <= entry_write_data[entry];
    end

    assign store[entry] = data;

  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr  <= 3'd0;
      tail_ptr  <= 3'd0;
      occupancy <= 4'd0;
    end else begin
      head_ptr  <= head_ptr + 3'(drain);
      tail_ptr  <= tail_ptr + accept_count[2:0];
      occupancy <= occupancy - 4'(drain) + accept_count;
    end
  end

  // ==========================================================================
  // Log macro
  // ==========================================================================

  assign macro_enable = log_read || drain;
  assign macro_row    = log_read ? log_index : write_ptr;

  cfw_sram_256x64 u_log (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (!log_read),
    .row        (macro_row),
    .write_data (store[head_ptr]),
    .read_data  (macro_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr      <= 8'd0;
      wrapped        <= 1'b0;
      read_pending   <= 1'b0;
      log_data_valid <= 1'b0;
    end else begin
      write_ptr      <= write_ptr + 8'(drain);
      wrapped        <= wrapped || (drain && write_ptr == 8'hFF);
      read_pending   <= log_read;
      log_data_valid <= read_pending;
    end
  end

  // Register read
  cfw_clock_gate u_log_data_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (log_data_clk)
  );

  always_ff @(posedge log_data_clk) begin
    log_data <= macro_read_data;
  end

  // ==========================================================================
  // Cause counters
  // ==========================================================================

  // The counters work one cycle behind the queue, from these flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_seen    <= '0;
      event_dropped <= '0;
      lost_seen     <= 3'd0;
    end else begin
      event_seen    <= event_valid;
      event_dropped <= event_valid & ~accept;
      lost_seen     <= cpl_lost_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < EVENTS; source++)
      event_cause[source] <= event_row[source].cause;
  end

  always_comb begin
    cause_hits  = '0;
    cause_drops = '0;
    for (int cause = 1; cause < CAUSES; cause++) begin
      for (int source = 0; source < EVENTS; source++) begin
        cause_hits[cause]  = cause_hits[cause] +
                             4'(event_seen[source] && event_cause[source] == 4'(cause));
        cause_drops[cause] = cause_drops[cause] +
                             4'(event_dropped[source] && event_cause[source] == 4'(cause));
      end
    end
    cause_hits[CAUSE_CPL_LOST] = cause_hits[CAUSE_CPL_LOST] + 4'(lost_seen);
  end

  always_comb begin
    for (int cause = 0; cause < CAUSES; cause++)
      cause_event[cause] = cause_hits[cause] != 4'd0;
  end

  // Cause 0 is never counted, and CPL_LOST is never logged, so it never drops.
  assign count[0]             = '0;
  assign drop[0]              = '0;
  assign drop[CAUSE_CPL_LOST] = '0;

  // A clear loads the events held in the staging flops, so that no event is
  // lost between the clearing write and the clear.

  for (genvar cause = 1; cause < CAUSES; cause++) begin : g_count

    logic [32:0] count_sum;

    assign count_sum = {1'b0, count[cause]} + 33'(cause_hits[cause]);

    always_ff @(posedge clk) begin
      if (!rst_n)
        count[cause] <= '0;
      else if (count_clear[cause])
        count[cause] <= 32'(cause_hits[cause]);
      else if (count_sum[32])
        count[cause] <= '1;
      else
        count[cause] <= count_sum[31:0];
    end

  end

  for (genvar cause = 1; cause < CAUSE_CPL_LOST; cause++) begin : g_drop

    logic [16:0] drop_sum;

    assign drop_sum = {1'b0, drop[cause]} + 17'(cause_drops[cause]);

    always_ff @(posedge clk) begin
      if (!rst_n)
        drop[cause] <= '0;
      else if (drop_clear[cause])
        drop[cause] <= 16'(cause_drops[cause]);
      else if (drop_sum[16])
        drop[cause] <= '1;
      else
        drop[cause] <= drop_sum[15:0];
    end

  end

endmodule
