// ============================================================================
// cfw_snoop_tracker.sv : outstanding snoop tags and their entries
// ============================================================================

module cfw_snoop_tracker
  import cfw_pkg::*;
#(
  parameter int TRACKER_TAGS = 256
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [SLOTS-1:0]                lookup_valid,
  input  logic [SLOTS-1:0][TAG_BITS-1:0]  lookup_tag,
  output logic [SLOTS-1:0][LINE_BITS-1:0] entry_line,
  output logic [SLOTS-1:0][3:0]           entry_allowed,
  output logic [SLOTS-1:0]                outstanding,
  input  logic [SLOTS-1:0]                snoop_valid,
  input  logic [SLOTS-1:0][TAG_BITS-1:0]  snoop_tag,
  input  logic [SLOTS-1:0][LINE_BITS-1:0] snoop_line,
  input  logic [SLOTS-1:0][3:0]           snoop_allowed,
  output logic [SLOTS-1:0]                snoop_refused
);

  localparam int BANKS      = tracker_banks(TRACKER_TAGS);
  localparam int BANK_BITS  = $clog2(BANKS);
  localparam int ROW_BITS   = 7;
  localparam int TAG_SPACE  = 2 ** TAG_BITS;
  localparam int GROUP_TAGS = 16;
  localparam int GROUP_LSB  = $clog2(GROUP_TAGS);
  localparam int GROUPS     = TAG_SPACE / GROUP_TAGS;

  localparam logic [TAG_BITS:0] TAG_LIMIT = (TAG_BITS + 1)'(TRACKER_TAGS);

  // ==========================================================================
  // Bank and row of a tag
  // ==========================================================================

  function automatic logic [BANK_BITS-1:0] bank_of(logic [TAG_BITS-1:0] tag);
    logic [3:0] digit_sum;
    if (BANKS == 3) begin
      // Every power of 4 is 1 modulo 3, so the base-4 digits of the tag have
      // the same residue as the tag and only a 4-bit sum is reduced.
      digit_sum = 4'(tag[1:0]) + 4'(tag[3:2]) + 4'(tag[5:4]) + 4'(tag[7:6]) + 4'(tag[9:8]);
      return BANK_BITS'(digit_sum % 4'd3);
    end
    return BANK_BITS'(tag % TAG_BITS'(BANKS));
  endfunction

  function automatic logic [ROW_BITS-1:0] row_of(logic [TAG_BITS-1:0] tag);
    // 171 / 512 is 1/3 rounded up, which gives tag div 3 exactly for every
    // tag below 512 and so for the whole range of three banks.
    if (BANKS == 3)
      return ROW_BITS'((18'(tag[8:0]) * 18'd171) >> 9);
    return ROW_BITS'(tag / TAG_BITS'(BANKS));
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Outbound record (O1)
  logic [SLOTS-1:0]                           snoop_in_range;
  logic [SLOTS-1:0][BANK_BITS-1:0]            snoop_bank;
  logic [SLOTS-1:0][ROW_BITS-1:0]             snoop_row;
  logic [SLOTS-1:0]                           record;
  logic [BANKS-1:0]                           write_enable;
  logic [BANKS-1:0][ROW_BITS-1:0]             write_row;
  tracker_entry_t [BANKS-1:0]                 write_entry;

  // Valid bits
  logic [TRACKER_TAGS-1:0]                    tag_valid;
  logic [TRACKER_TAGS-1:0]                    tag_set;
  logic [TRACKER_TAGS-1:0]                    tag_clear;
  logic [TRACKER_TAGS-1:0]                    tag_kept;
  logic [GROUPS-1:0][GROUP_TAGS-1:0]          valid_groups;

  // Lookup (I1)
  logic [SLOTS-1:0]                           lookup_in_range;
  logic [SLOTS-1:0][BANK_BITS-1:0]            lookup_bank;
  logic [SLOTS-1:0][ROW_BITS-1:0]             lookup_row;
  logic [SLOTS-1:0][BANKS-1:0]                bank_read;

  // I2 rank
  logic [SLOTS-1:0]                           i2_lookup;
  logic [SLOTS-1:0]                           i2_record;
  logic [SLOTS-1:0][TAG_BITS-1:0]             i2_record_tag;
  logic [SLOTS-1:0]                           recorded_at_i2;
  logic [SLOTS-1:0][TAG_BITS-1:0]             i2_tag;
  logic [SLOTS-1:0][BANK_BITS-1:0]            i2_bank;
  logic [SLOTS-1:0][GROUP_TAGS-1:0]           i2_group;
  logic [SLOTS-1:0][BANKS-1:0][63:0]          read_data;
  tracker_entry_t [SLOTS-1:0]                 read_entry;
  logic [SLOTS-1:0]                           valid_read;
  logic [SLOTS-1:0]                           cleared_at_i3;
  logic [SLOTS-1:0]                           recorded_at_i3;
  logic [SLOTS-1:0]                           first_of_tag;

  // I3 rank
  logic [SLOTS-1:0]                           i3_lookup;
  logic [SLOTS-1:0]                           i3_valid;
  logic [SLOTS-1:0]                           i3_stale;
  logic [SLOTS-1:0]                           i3_first;
  logic [SLOTS-1:0][TAG_BITS-1:0]             i3_tag;
  tracker_entry_t [SLOTS-1:0]                 i3_entry;

  // ==========================================================================
  // Outbound record (O1)
  // ==========================================================================

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      snoop_in_range[slot] = {1'b0, snoop_tag[slot]} < TAG_LIMIT;
      snoop_bank[slot]     = bank_of(snoop_tag[slot]);
      snoop_row[slot]      = row_of(snoop_tag[slot]);
    end
  end

  // First snoop of each bank in slot order
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      record[slot] = snoop_valid[slot] && snoop_in_range[slot];
      for (int earlier = 0; earlier < slot; earlier++)
        if (snoop_valid[earlier] && snoop_in_range[earlier] && snoop_bank[earlier] == snoop_bank[slot])
          record[slot] = 1'b0;
    end
  end

  assign snoop_refused = snoop_valid & ~record;

  // Bank writes, shared by the slot copies. A bank records at most one snoop,
  // so its fields are merged with an OR rather than a priority mux.
  always_comb begin
    write_enable = '0;
    write_row    = '0;
    write_entry  = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (record[slot] && snoop_bank[slot] == BANK_BITS'(bank)) begin
          write_enable[bank]         = 1'b1;
          write_row[bank]           |= snoop_row[slot];
          write_entry[bank].line    |= snoop_line[slot];
          write_entry[bank].allowed |= snoop_allowed[slot];
        end
      end
    end
  end

  // ==========================================================================
  // Valid bits
  // ==========================================================================

  always_comb begin
    tag_set   = '0;
    tag_clear = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int tag = 0; tag < TRACKER_TAGS; tag++) begin
        if (record[slot] && snoop_tag[slot] == TAG_BITS'(tag))
          tag_set[tag] = 1'b1;
        if (outstanding[slot] && i3_tag[slot] == TAG_BITS'(tag))
          tag_clear[tag] = 1'b1;
      end
    end
  end

  assign tag_kept = tag_valid & ~tag_clear;

  // A record wins over a clear of the same tag
  always_ff @(posedge clk) begin
    if (!rst_n)
      tag_valid <= '0;
    else
      tag_valid <= tag_set | tag_kept;
  end

  // Valid bits after the clears of this edge, read in groups in I1
  assign valid_groups = TAG_SPACE'(tag_kept);

  // ==========================================================================
  // Lookup (I1)
  // ==========================================================================

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      lookup_in_range[slot] = {1'b0, lookup_tag[slot]} < TAG_LIMIT;
      lookup_bank[slot]     = bank_of(lookup_tag[slot]);
      lookup_row[slot]      = row_of(lookup_tag[slot]);
      for (int bank = 0; bank < BANKS; bank++)
        bank_read[slot][bank] = lookup_valid[slot] && lookup_in_range[slot] &&
                                lookup_bank[slot] == BANK_BITS'(bank);
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      cfw_rf_128x64 u_bank (
        .clk          (clk),
        .read_enable  (bank_read[slot][bank]),
        .read_row     (lookup_row[slot]),
        .read_data    (read_data[slot][bank]),
        .write_enable (write_enable[bank]),
        .write_row    (write_row[bank]),
        .write_data   (write_entry[bank])
      );
    end
  end

  // ==========================================================================
  // I2 rank
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i2_lookup <= '0;
      i2_record <= '0;
    end else begin
      i2_lookup <= lookup_valid & lookup_in_range;
      i2_record <= record;
    end
  end

  // The records of the I2 edge are kept and matched against the I2 tags in
  // the next cycle, since the I1 tags and the O1 tags come from opposite
  // edges of the block and leave no time for the match before that edge.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (record[slot])
        i2_record_tag[slot] <= snoop_tag[slot];
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (lookup_valid[slot]) begin
        i2_tag[slot]   <= lookup_tag[slot];
        i2_bank[slot]  <= lookup_bank[slot];
        i2_group[slot] <= valid_groups[lookup_tag[slot][TAG_BITS-1:GROUP_LSB]];
      end
    end
  end

  // ==========================================================================
  // Valid bit and stale check (I2 to I3)
  // ==========================================================================

  // The valid bit is read over two cycles ahead of the verdict, a group of 16
  // at I2 and the bit at I3, so the verdict sees a flop. The clears of the I2
  // and I3 edges are forwarded into the reads. The records of those edges are
  // not, because they make the response stale and so never outstanding.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      valid_read[slot]     = i2_group[slot][i2_tag[slot][GROUP_LSB-1:0]];
      cleared_at_i3[slot]  = 1'b0;
      recorded_at_i2[slot] = 1'b0;
      recorded_at_i3[slot] = 1'b0;
      for (int other = 0; other < SLOTS; other++) begin
        if (outstanding[other] && i3_tag[other] == i2_tag[slot])
          cleared_at_i3[slot] = 1'b1;
        if (i2_record[other] && i2_record_tag[other] == i2_tag[slot])
          recorded_at_i2[slot] = 1'b1;
        if (record[other] && snoop_tag[other] == i2_tag[slot])
          recorded_at_i3[slot] = 1'b1;
      end
    end
  end

  // Slots of one tag share the valid bit and the stale flag, so the first of
  // them in slot order is the only one that can be outstanding.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      first_of_tag[slot] = 1'b1;
      for (int earlier = 0; earlier < slot; earlier++)
        if (i2_lookup[earlier] && i2_tag[earlier] == i2_tag[slot])
          first_of_tag[slot] = 1'b0;
    end
  end

  // Read data of the slot's own bank; the bank number never reaches BANKS,
  // and the select is written out so that no read lies past the banks.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      read_entry[slot] = '0;
      for (int bank = 0; bank < BANKS; bank++)
        if (i2_bank[slot] == BANK_BITS'(bank))
          read_entry[slot] = read_data[slot][bank];
    end
  end

  // ==========================================================================
  // I3 rank
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i3_lookup <= '0;
      i3_valid  <= '0;
      i3_stale  <= '0;
      i3_first  <= '0;
    end else begin
      i3_lookup <= i2_lookup;
      i3_valid  <= valid_read & ~cleared_at_i3;
      i3_stale  <= recorded_at_i2 | recorded_at_i3;
      i3_first  <= first_of_tag;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (i2_lookup[slot]) begin
        i3_tag[slot]   <= i2_tag[slot];
        i3_entry[slot] <= read_entry[slot];
      end
    end
  end

  // ==========================================================================
  // Results (I3 to I4)
  // ==========================================================================

  assign outstanding = i3_lookup & i3_valid & ~i3_stale & i3_first;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      entry_line[slot]    = i3_entry[slot].line;
      entry_allowed[slot] = i3_entry[slot].allowed;
    end
  end

endmodule
