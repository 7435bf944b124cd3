module bank_arbiter
  import cliffside_pkg::*;
(
  input  logic gclk,
  input  logic rst_n,
  // terms from the search
  input  logic insert_valid,
  input  logic [TAG_BITS-1:0] insert_tag,
  input  logic [PAIR_SLOTS-1:0] insert_mask,
  input  logic [PAIR_SLOTS-1:0][SLOT_BITS-1:0] insert_slot,
  input  logic [PAIR_SLOTS-1:0] insert_dependent,
  input  logic [PAIR_SLOTS-1:0][TAG_BITS-1:0] insert_producer,
  output logic [POOL_COUNT_BITS-1:0] pool_free,
  // last term of each update
  input  logic final_valid,
  input  logic [TAG_BITS-1:0] final_tag,
  input  logic final_term,
  input  logic [SLOT_BITS-1:0] final_slot,
  input  logic final_dependent,
  input  logic [TAG_BITS-1:0] final_producer,
  input  logic ready_valid,
  input  logic [TAG_BITS-1:0] ready_tag,
  // other accesses: target read, removal read, entry write, write-back
  input  logic target_request,
  input  logic [BANK_BITS-1:0] target_bank,
  input  logic [ROW_BITS-1:0] target_row,
  input  logic [TAG_BITS-1:0] target_tag,
  output logic target_grant,
  input  logic removal_request,
  input  logic [BANK_BITS-1:0] removal_bank,
  input  logic [ROW_BITS-1:0] removal_row,
  output logic removal_grant,
  input  logic entry_request,
  input  logic [BANK_BITS-1:0] entry_bank,
  input  logic [ROW_BITS-1:0] entry_row,
  input  logic entry_geometry,
  input  logic [63:0] entry_geometry_data,
  input  logic [31:0] entry_dose_data,
  output logic entry_grant,
  input  logic write_back_request,
  input  logic [BANK_BITS-1:0] write_back_bank,
  input  logic [ROW_BITS-1:0] write_back_row,
  input  logic [31:0] write_back_data,
  output logic write_back_grant,
  // grants, registered
  output logic [BANKS-1:0] term_valid,
  output logic [BANKS-1:0][ROW_BITS-1:0] term_row,
  output logic [BANKS-1:0][TAG_BITS-1:0] term_tag,
  output logic access_valid,
  output logic [ACCESS_ID_BITS-1:0] access_source,
  output logic [BANK_BITS-1:0] access_bank,
  output logic [ROW_BITS-1:0] access_row,
  output logic access_geometry_read,
  output logic access_geometry_write,
  output logic access_dose_read,
  output logic access_dose_write,
  output logic [63:0] access_geometry_wdata,
  output logic [31:0] access_dose_wdata,
  output logic final_grant_valid,
  output logic [TAG_BITS-1:0] final_grant_tag,
  output logic [3:0] terms_granted,
  output logic busy
);

  localparam int ENTRIES = POOL_ENTRIES;

  // pool of pending terms, one entry a pair of bin rows
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0][TAG_BITS-1:0] entry_tag;
  logic [ENTRIES-1:0][PAIR_SLOTS-1:0] slot_valid;
  logic [ENTRIES-1:0][PAIR_SLOTS-1:0][SLOT_BITS-1:0] slot;
  logic [ENTRIES-1:0][PAIR_SLOTS-1:0] dependent;
  logic [ENTRIES-1:0][PAIR_SLOTS-1:0][TAG_BITS-1:0] producer;
  // older[a][b]: entry a was inserted before entry b
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  // last terms, one a tag
  logic [TAGS-1:0] final_pending;
  logic [TAGS-1:0] final_has_term;
  logic [TAGS-1:0][SLOT_BITS-1:0] final_slot_held;
  logic [TAGS-1:0] final_dependent_held;
  logic [TAGS-1:0][TAG_BITS-1:0] final_producer_held;

  // other access, chosen by fixed priority
  logic [1:0] source;
  logic access_now;
  logic [BANK_BITS-1:0] access_bank_now;

  always_comb begin
    access_now = 1'b1;
    source = SOURCE_TARGET;
    access_bank_now = target_bank;
    if (write_back_request) begin
      source = SOURCE_WRITE_BACK;
      access_bank_now = write_back_bank;
    end else if (target_request) begin
      source = SOURCE_TARGET;
      access_bank_now = target_bank;
    end else if (removal_request) begin
      source = SOURCE_REMOVAL;
      access_bank_now = removal_bank;
    end else if (entry_request) begin
      source = SOURCE_ENTRY;
      access_bank_now = entry_bank;
    end else begin
      access_now = 1'b0;
    end
  end

  assign write_back_grant = access_now && (source == SOURCE_WRITE_BACK);
  assign removal_grant = access_now && (source == SOURCE_REMOVAL);
  assign entry_grant = access_now && (source == SOURCE_ENTRY);
  assign target_grant = access_now && (source == SOURCE_TARGET);

  logic [BANKS-1:0] blocked;

  always_comb begin
    blocked = '0;
    if (access_now) begin
      blocked[access_bank_now] = 1'b1;
    end
  end

  // tags with terms still in the pool
  logic [TAGS-1:0] tag_in_pool;

  always_comb begin
    tag_in_pool = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_valid[entry]) begin
        tag_in_pool[entry_tag[entry]] = 1'b1;
      end
    end
  end

  // one last term a cycle, so that one update a cycle enters the reduction
  logic final_found;
  logic [TAG_BITS-1:0] final_choice;
  logic final_uses_bank;
  logic [BANK_BITS-1:0] final_bank;

  always_comb begin
    final_found = 1'b0;
    final_choice = '0;
    for (int tag = TAGS - 1; tag >= 0; tag--) begin
      if (final_pending[tag] && !tag_in_pool[tag] && !final_dependent_held[tag] &&
          !(final_has_term[tag] && blocked[final_slot_held[tag][BANK_BITS-1:0]])) begin
        final_found = 1'b1;
        final_choice = TAG_BITS'(tag);
      end
    end
    final_uses_bank = final_found && final_has_term[final_choice];
    final_bank = final_slot_held[final_choice][BANK_BITS-1:0];
  end

  // candidates of each bank, oldest entry first
  logic [ENTRIES-1:0][PAIR_SLOTS-1:0] eligible;
  logic [BANKS-1:0][ENTRIES-1:0] candidate;
  logic [BANKS-1:0][ENTRIES-1:0] chosen_entry;
  logic [BANKS-1:0] request;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      eligible[entry] = slot_valid[entry] & ~dependent[entry];
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        candidate[bank][entry] = 1'b0;
        for (int index = 0; index < PAIR_SLOTS; index++) begin
          if (eligible[entry][index] && (slot[entry][index][BANK_BITS-1:0] == BANK_BITS'(bank))) begin
            candidate[bank][entry] = 1'b1;
          end
        end
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        chosen_entry[bank][entry] = candidate[bank][entry];
        for (int other = 0; other < ENTRIES; other++) begin
          if (candidate[bank][other] && older[other][entry]) begin
            chosen_entry[bank][entry] = 1'b0;
          end
        end
      end
      request[bank] = (|candidate[bank]) && !blocked[bank] && !(final_uses_bank && (final_bank == BANK_BITS'(bank)));
    end
  end

  // up to the free lanes, banks with the most pending terms first, so that no bank is left with a backlog
  localparam int BACKLOG_BITS = $clog2(ENTRIES * PAIR_SLOTS + 1);

  logic [BANKS-1:0][BACKLOG_BITS-1:0] backlog;
  logic [BANKS-1:0][BANKS-1:0] ahead;
  logic [3:0] lanes_left;
  logic [BANKS-1:0] granted;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int other = 0; other < BANKS; other++) begin
        ahead[other][bank] = (other != bank) &&
                             ((backlog[other] > backlog[bank]) || ((backlog[other] == backlog[bank]) && (other < bank)));
      end
    end
  end

  always_comb begin
    lanes_left = 4'(LANES) - 4'(final_uses_bank);
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [3:0] higher;
      higher = '0;
      for (int other = 0; other < BANKS; other++) begin
        higher = higher + 4'(request[other] && ahead[other][bank]);
      end
      granted[bank] = request[bank] && (higher < lanes_left);
    end
  end

  // the first slot of the bank in the chosen entry
  logic [BANKS-1:0][PAIR_SLOTS-1:0] chosen_slot;
  logic [BANKS-1:0][SLOT_BITS-1:0] grant_slot;
  logic [BANKS-1:0][TAG_BITS-1:0] grant_tag;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [PAIR_SLOTS-1:0] match;
      logic found;
      match = '0;
      grant_slot[bank] = '0;
      grant_tag[bank] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (chosen_entry[bank][entry]) begin
          grant_tag[bank] = entry_tag[entry];
          for (int index = 0; index < PAIR_SLOTS; index++) begin
            match[index] = eligible[entry][index] && (slot[entry][index][BANK_BITS-1:0] == BANK_BITS'(bank));
          end
        end
      end
      found = 1'b0;
      chosen_slot[bank] = '0;
      for (int index = 0; index < PAIR_SLOTS; index++) begin
        if (match[index] && !found) begin
          found = 1'b1;
          chosen_slot[bank][index] = 1'b1;
        end
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        for (int index = 0; index < PAIR_SLOTS; index++) begin
          if (chosen_entry[bank][entry] && chosen_slot[bank][index]) begin
            grant_slot[bank] = slot[entry][index];
          end
        end
      end
    end
  end

  // pool update
  logic [ENTRIES-1:0][PAIR_SLOTS-1:0] slot_valid_next;
  logic free_found;
  logic [$clog2(ENTRIES)-1:0] free_entry;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      slot_valid_next[entry] = slot_valid[entry];
      for (int bank = 0; bank < BANKS; bank++) begin
        if (granted[bank] && chosen_entry[bank][entry]) begin
          slot_valid_next[entry] = slot_valid_next[entry] & ~chosen_slot[bank];
        end
      end
    end
    free_found = 1'b0;
    free_entry = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_found = 1'b1;
        free_entry = ($clog2(ENTRIES))'(entry);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      slot_valid <= '0;
      dependent <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        slot_valid[entry] <= slot_valid_next[entry];
        entry_valid[entry] <= entry_valid[entry] && (slot_valid_next[entry] != '0);
        for (int index = 0; index < PAIR_SLOTS; index++) begin
          if (ready_valid && (producer[entry][index] == ready_tag)) begin
            dependent[entry][index] <= 1'b0;
          end
        end
      end
      if (insert_valid && free_found) begin
        entry_valid[free_entry] <= 1'b1;
        slot_valid[free_entry] <= insert_mask;
        for (int index = 0; index < PAIR_SLOTS; index++) begin
          dependent[free_entry][index] <= insert_dependent[index] && !(ready_valid && (insert_producer[index] == ready_tag));
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (insert_valid && free_found) begin
      entry_tag[free_entry] <= insert_tag;
      slot[free_entry] <= insert_slot;
      producer[free_entry] <= insert_producer;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        older[entry][free_entry] <= entry_valid[entry] && (slot_valid_next[entry] != '0);
        older[free_entry][entry] <= 1'b0;
      end
    end
  end

  always_comb begin
    pool_free = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pool_free = pool_free + POOL_COUNT_BITS'(!entry_valid[entry]);
    end
  end

  // pending terms of each bank
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      backlog <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [BACKLOG_BITS-1:0] added;
        added = '0;
        if (insert_valid && free_found) begin
          for (int index = 0; index < PAIR_SLOTS; index++) begin
            added = added + BACKLOG_BITS'(insert_mask[index] && (insert_slot[index][BANK_BITS-1:0] == BANK_BITS'(bank)));
          end
        end
        backlog[bank] <= backlog[bank] + added - BACKLOG_BITS'(granted[bank]);
      end
    end
  end

  // last terms
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      final_pending <= '0;
      final_dependent_held <= '0;
    end else begin
      for (int tag = 0; tag < TAGS; tag++) begin
        if (ready_valid && (final_producer_held[tag] == ready_tag)) begin
          final_dependent_held[tag] <= 1'b0;
        end
      end
      if (final_found) begin
        final_pending[final_choice] <= 1'b0;
      end
      if (final_valid) begin
        final_pending[final_tag] <= 1'b1;
        final_dependent_held[final_tag] <= final_term && final_dependent && !(ready_valid && (final_producer == ready_tag));
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (final_valid) begin
      final_has_term[final_tag] <= final_term;
      final_slot_held[final_tag] <= final_slot;
      final_producer_held[final_tag] <= final_producer;
    end
  end

  // grant registers
  logic [3:0] granted_count;

  always_comb begin
    granted_count = 4'(final_uses_bank);
    for (int bank = 0; bank < BANKS; bank++) begin
      granted_count = granted_count + 4'(granted[bank]);
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      term_valid <= '0;
      access_valid <= 1'b0;
      final_grant_valid <= 1'b0;
      terms_granted <= '0;
    end else begin
      term_valid <= granted;
      if (final_uses_bank) begin
        term_valid[final_bank] <= 1'b1;
      end
      access_valid <= access_now;
      final_grant_valid <= final_found;
      terms_granted <= granted_count;
    end
  end

  always_ff @(posedge gclk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      term_row[bank] <= grant_slot[bank][SLOT_BITS-1:BANK_BITS];
      term_tag[bank] <= grant_tag[bank];
    end
    if (final_uses_bank) begin
      term_row[final_bank] <= final_slot_held[final_choice][SLOT_BITS-1:BANK_BITS];
      term_tag[final_bank] <= final_choice;
    end
    final_grant_tag <= final_choice;
    access_source <= {target_tag, source};
    access_bank <= access_bank_now;
    case (source)
      SOURCE_WRITE_BACK: access_row <= write_back_row;
      SOURCE_REMOVAL: access_row <= removal_row;
      SOURCE_ENTRY: access_row <= entry_row;
      default: access_row <= target_row;
    endcase
    access_geometry_read <= (source == SOURCE_TARGET) || (source == SOURCE_REMOVAL);
    access_geometry_write <= (source == SOURCE_ENTRY) && entry_geometry;
    access_dose_read <= (source == SOURCE_TARGET) || (source == SOURCE_REMOVAL);
    access_dose_write <= (source == SOURCE_ENTRY) || (source == SOURCE_WRITE_BACK);
    access_geometry_wdata <= entry_geometry_data;
    access_dose_wdata <= (source == SOURCE_WRITE_BACK) ? write_back_data : entry_dose_data;
  end

  assign busy = (|entry_valid) || (|final_pending);

endmodule
