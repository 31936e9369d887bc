// ============================================================================
// cfw_error_queue.sv : error completion queue, four in and out
// ============================================================================

module cfw_error_queue
  import cfw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic [SLOTS-1:0]       push_valid,
  input  cpl_entry_t [SLOTS-1:0] push_entry,
  output logic                   not_empty,
  output cpl_entry_t [SLOTS-1:0] head,
  output logic [2:0]             count,
  input  logic [2:0]             pop,
  output logic [2:0]             lost_count
);

  // Entry p lives in bank p mod 4, row p div 4, so the four oldest entries
  // and the four pushes of a cycle each fall in different banks.
  localparam int DEPTH      = 16;
  localparam int BANKS      = SLOTS;
  localparam int ROWS       = DEPTH / BANKS;
  localparam int POP_VALUES = 8;

  logic [3:0]                         head_ptr;
  logic [3:0]                         tail_ptr;
  logic [4:0]                         occupancy;

  logic [SLOTS-1:0][1:0]              rank;
  logic [2:0]                         push_count;
  logic [SLOTS-1:0][3:0]              target;
  logic [SLOTS-1:0][2:0]              pops_needed;
  logic [SLOTS-1:0]                   accept;
  logic [5:0]                         filled;
  logic [POP_VALUES-1:0][4:0]         occupancy_after;
  logic [POP_VALUES-1:0][2:0]         count_after;
  logic [POP_VALUES-1:0]              not_empty_after;
  logic [POP_VALUES-1:0][2:0]         lost_after;

  cpl_entry_t [BANKS-1:0]             bank_write_data;
  logic [BANKS-1:0][ROWS-1:0]         entry_write;
  logic [BANKS-1:0][ROWS-1:0]         entry_clk;
  cpl_entry_t [BANKS-1:0][ROWS-1:0]   store;
  cpl_entry_t [BANKS-1:0]             bank_read_data;
  logic [3:0]                         head_next;
  logic [BANKS-1:0][ROWS-1:0]         row_select;
  logic [SLOTS-1:0][BANKS-1:0]        bank_select;

  // ==========================================================================
  // Push placement
  // ==========================================================================

  // Pops are applied first, so a push into a full queue is taken when enough
  // entries leave in the same cycle. Everything here except the final
  // choice by pop is settled before pop arrives from the merge.
  always_comb begin
    push_count = 3'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      rank[slot]        = push_count[1:0];
      target[slot]      = tail_ptr + 4'(rank[slot]);
      pops_needed[slot] = occupancy + 5'(rank[slot]) < 5'(DEPTH) ? 3'd0
                        : 3'(occupancy + 5'(rank[slot]) - 5'(DEPTH - 1));
      accept[slot]      = push_valid[slot] && pop >= pops_needed[slot];
      push_count        = push_count + 3'(push_valid[slot]);
    end
  end

  assign filled = 6'(occupancy) + 6'(push_count);

  // One outcome for every code of pop, including those above four that the
  // merge never sends, so that no read runs past the table.
  always_comb begin
    for (int popped = 0; popped < POP_VALUES; popped++) begin
      not_empty_after[popped] = filled > 6'(popped);
      if (filled > 6'(DEPTH + popped)) begin
        occupancy_after[popped] = 5'(DEPTH);
        lost_after[popped]      = 3'(filled - 6'(DEPTH + popped));
      end else begin
        occupancy_after[popped] = 5'(filled - 6'(popped));
        lost_after[popped]      = 3'd0;
      end
      if (filled > 6'(SLOTS + popped))
        count_after[popped] = 3'(SLOTS);
      else
        count_after[popped] = 3'(filled - 6'(popped));
    end
  end

  // Bank steering
  always_comb begin
    bank_write_data = '0;
    entry_write     = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (push_valid[slot] && target[slot][1:0] == 2'(bank))
          bank_write_data[bank] = bank_write_data[bank] | push_entry[slot];
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (accept[slot])
        entry_write[target[slot][1:0]][target[slot][3:2]] = 1'b1;
    end
  end

  // ==========================================================================
  // Entry store
  // ==========================================================================

  // The write enables follow this cycle's pops, so they are decoded from the
  // pointer flops and the pop input rather than taken straight from a flop.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar row = 0; row < ROWS; row++) begin : g_row

      cpl_entry_t data;

      cfw_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write[bank][row]),
        .test_enable (test_enable),
        .gated_clk   (entry_clk[bank][row])
      );

      always_ff @(posedge entry_clk[bank][row]) begin
        data <= bank_write_data[bank];
      end

      assign store[bank][row] = data;

    end
  end

  // ==========================================================================
  // Head window
  // ==========================================================================

  // The row and bank selects are kept one-hot in flops, loaded from the next
  // head pointer, so that the merge sees the head entries after two levels
  // of selection from flops.
  assign head_next = head_ptr + 4'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < BANKS; bank++)
        row_select[bank] <= ROWS'(1);
      for (int entry = 0; entry < SLOTS; entry++)
        bank_select[entry] <= BANKS'(1) << entry;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (2'(bank) >= head_next[1:0])
          row_select[bank] <= ROWS'(1) << head_next[3:2];
        else
          row_select[bank] <= ROWS'(1) << (head_next[3:2] + 2'd1);
      end
      for (int entry = 0; entry < SLOTS; entry++)
        bank_select[entry] <= BANKS'(1) << (head_next[1:0] + 2'(entry));
    end
  end

  always_comb begin
    bank_read_data = '0;
    head           = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        if (row_select[bank][row])
          bank_read_data[bank] = bank_read_data[bank] | store[bank][row];
      end
    end
    for (int entry = 0; entry < SLOTS; entry++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_select[entry][bank])
          head[entry] = head[entry] | bank_read_data[bank];
      end
    end
  end

  // ==========================================================================
  // Pointers and counts
  // ==========================================================================

  // Lost pushes are reported one cycle late to keep the pop path out of the
  // cause counters.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr   <= 4'd0;
      tail_ptr   <= 4'd0;
      occupancy  <= 5'd0;
      not_empty  <= 1'b0;
      count      <= 3'd0;
      lost_count <= 3'd0;
    end else begin
      head_ptr   <= head_next;
      tail_ptr   <= head_next + occupancy_after[pop][3:0];
      occupancy  <= occupancy_after[pop];
      not_empty  <= not_empty_after[pop];
      count      <= count_after[pop];
      lost_count <= lost_after[pop];
    end
  end

endmodule
