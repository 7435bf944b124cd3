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

  localparam int QUEUE = BANK_QUEUE_DEPTH;
  localparam int QUEUE_BITS = $clog2(QUEUE + 1);
  localparam int QUEUE_INDEX_BITS = $clog2(QUEUE);
  localparam int PAIR_BITS = $clog2(PAIR_BUFFERS);

  // pairs of bin rows from the search, waiting to be sorted into the bank queues
  logic [PAIR_BUFFERS-1:0] pair_valid;
  logic [PAIR_BUFFERS-1:0][TAG_BITS-1:0] pair_tag;
  logic [PAIR_BUFFERS-1:0][PAIR_SLOTS-1:0] pair_mask;
  logic [PAIR_BUFFERS-1:0][PAIR_SLOTS-1:0][SLOT_BITS-1:0] pair_slot;
  logic [PAIR_BUFFERS-1:0][PAIR_SLOTS-1:0] pair_dependent;
  logic [PAIR_BUFFERS-1:0][PAIR_SLOTS-1:0][TAG_BITS-1:0] pair_producer;
  logic [PAIR_BITS:0] pair_count;

  // one queue of pending terms a bank, oldest first
  logic [BANKS-1:0][QUEUE-1:0] queue_valid;
  logic [BANKS-1:0][QUEUE-1:0][ROW_BITS-1:0] queue_row;
  logic [BANKS-1:0][QUEUE-1:0][TAG_BITS-1:0] queue_tag;
  logic [BANKS-1:0][QUEUE-1:0] queue_dependent;
  logic [BANKS-1:0][QUEUE-1:0][TAG_BITS-1:0] queue_producer;
  logic [BANKS-1:0][QUEUE_BITS-1:0] queue_count;

  // last terms, one a tag
  logic [TAGS-1:0] final_pending;
  logic [TAGS-1:0] final_has_term;
  logic [TAGS-1:0][SLOT_BITS-1:0] final_slot_held;
  logic [TAGS-1:0] final_dependent_held;
  logic [TAGS-1:0][TAG_BITS-1:0] final_producer_held;
  logic [TAGS-1:0][5:0] pending_terms;

  // other access, chosen a cycle ahead by fixed priority so that the blocked bank comes from a register;
  // a requester holds its request until the grant, and the one granted now is not chosen again
  logic [1:0] source;
  logic access_now;
  logic [BANK_BITS-1:0] access_bank_now;
  logic [1:0] source_next;
  logic access_next;
  logic [BANK_BITS-1:0] access_bank_next;

  always_comb begin
    access_next = 1'b1;
    source_next = SOURCE_TARGET;
    access_bank_next = target_bank;
    if (write_back_request && !(access_now && (source == SOURCE_WRITE_BACK))) begin
      source_next = SOURCE_WRITE_BACK;
      access_bank_next = write_back_bank;
    end else if (target_request && !(access_now && (source == SOURCE_TARGET))) begin
      source_next = SOURCE_TARGET;
      access_bank_next = target_bank;
    end else if (removal_request && !(access_now && (source == SOURCE_REMOVAL))) begin
      source_next = SOURCE_REMOVAL;
      access_bank_next = removal_bank;
    end else if (entry_request && !(access_now && (source == SOURCE_ENTRY))) begin
      source_next = SOURCE_ENTRY;
      access_bank_next = entry_bank;
    end else begin
      access_next = 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      access_now <= 1'b0;
    end else begin
      access_now <= access_next;
    end
  end

  always_ff @(posedge gclk) begin
    source <= source_next;
    access_bank_now <= access_bank_next;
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

  // one last term a cycle, so that one update a cycle enters the reduction
  logic final_found;
  logic [TAG_BITS-1:0] final_choice;
  logic final_uses_bank;
  logic [BANK_BITS-1:0] final_bank;

  always_comb begin
    final_found = 1'b0;
    final_choice = '0;
    for (int tag = TAGS - 1; tag >= 0; tag--) begin
      if (final_pending[tag] && (pending_terms[tag] == '0) && !final_dependent_held[tag] &&
          !(final_has_term[tag] && blocked[final_slot_held[tag][BANK_BITS-1:0]])) begin
        final_found = 1'b1;
        final_choice = TAG_BITS'(tag);
      end
    end
    final_uses_bank = final_found && final_has_term[final_choice];
    final_bank = final_slot_held[final_choice][BANK_BITS-1:0];
  end

  // candidate of each bank: its oldest term, or the next one when the oldest waits on its producer
  logic [BANKS-1:0] request;
  logic [BANKS-1:0] take_second;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      take_second[bank] = !(queue_valid[bank][0] && !queue_dependent[bank][0]);
      request[bank] = ((queue_valid[bank][0] && !queue_dependent[bank][0]) ||
                       (queue_valid[bank][1] && !queue_dependent[bank][1])) &&
                      !blocked[bank] && !(final_uses_bank && (final_bank == BANK_BITS'(bank)));
    end
  end

  // up to the free lanes, banks with the most pending terms first, so that no bank is left with a backlog
  logic [BANKS-1:0][BANKS-1:0] ahead;
  logic [3:0] lanes_left;
  logic [BANKS-1:0] granted;
  logic [BANKS-1:0][ROW_BITS-1:0] grant_row;
  logic [BANKS-1:0][TAG_BITS-1:0] grant_tag;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int other = 0; other < BANKS; other++) begin
        ahead[other][bank] = (other != bank) &&
                             ((queue_count[other] > queue_count[bank]) ||
                              ((queue_count[other] == queue_count[bank]) && (other < bank)));
      end
    end
  end

  always_comb begin
    lanes_left = 4'(LANES) - 4'(final_uses_bank);
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [BANKS-1:0] higher;
      for (int other = 0; other < BANKS; other++) begin
        higher[other] = request[other] && ahead[other][bank];
      end
      granted[bank] = request[bank] && (4'($countones(higher)) < lanes_left);
      grant_row[bank] = take_second[bank] ? queue_row[bank][1] : queue_row[bank][0];
      grant_tag[bank] = take_second[bank] ? queue_tag[bank][1] : queue_tag[bank][0];
    end
  end

  // sorting of the head pair into the bank queues, up to two terms a bank a cycle
  logic [BANKS-1:0][1:0] sort_valid;
  logic [BANKS-1:0][1:0][4:0] sort_index;
  logic [PAIR_SLOTS-1:0] sorted;
  logic [PAIR_SLOTS-1:0] head_mask;

  always_comb begin
    head_mask = pair_valid[0] ? pair_mask[0] : '0;
    sorted = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [QUEUE_BITS-1:0] room;
      room = QUEUE_BITS'(QUEUE) - queue_count[bank];
      sort_valid[bank] = '0;
      sort_index[bank] = '0;
      for (int index = PAIR_SLOTS - 1; index >= 0; index--) begin
        if (head_mask[index] && (pair_slot[0][index][BANK_BITS-1:0] == BANK_BITS'(bank))) begin
          sort_valid[bank] = {sort_valid[bank][0], 1'b1};
          sort_index[bank] = {sort_index[bank][0], 5'(index)};
        end
      end
      if (room < QUEUE_BITS'(2)) begin
        sort_valid[bank][1] = 1'b0;
      end
      if (room == '0) begin
        sort_valid[bank][0] = 1'b0;
      end
      for (int position = 0; position < 2; position++) begin
        if (sort_valid[bank][position]) begin
          sorted[sort_index[bank][position]] = 1'b1;
        end
      end
    end
  end

  // pair buffers, the oldest at position 0
  logic pair_done;
  logic [PAIR_BITS:0] pair_write;

  assign pair_done = pair_valid[0] && ((pair_mask[0] & ~sorted) == '0);
  assign pair_write = pair_count - (PAIR_BITS + 1)'(pair_done);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pair_valid <= '0;
      pair_count <= '0;
    end else begin
      logic [PAIR_BUFFERS-1:0] valid_next;
      logic [PAIR_BUFFERS-1:0][PAIR_SLOTS-1:0] mask_next;
      logic [PAIR_BUFFERS-1:0][PAIR_SLOTS-1:0] dependent_next;
      valid_next = pair_valid;
      mask_next = pair_mask;
      dependent_next = pair_dependent;
      mask_next[0] = pair_mask[0] & ~sorted;
      for (int buffer = 0; buffer < PAIR_BUFFERS; buffer++) begin
        for (int index = 0; index < PAIR_SLOTS; index++) begin
          if (ready_valid && (pair_producer[buffer][index] == ready_tag)) begin
            dependent_next[buffer][index] = 1'b0;
          end
        end
      end
      if (pair_done) begin
        valid_next = valid_next >> 1;
        mask_next = mask_next >> PAIR_SLOTS;
        dependent_next = dependent_next >> PAIR_SLOTS;
      end
      if (insert_valid) begin
        valid_next[pair_write[PAIR_BITS-1:0]] = 1'b1;
        mask_next[pair_write[PAIR_BITS-1:0]] = insert_mask;
        for (int index = 0; index < PAIR_SLOTS; index++) begin
          dependent_next[pair_write[PAIR_BITS-1:0]][index] = insert_dependent[index] &&
                                                             !(ready_valid && (insert_producer[index] == ready_tag));
        end
      end
      pair_valid <= valid_next;
      pair_mask <= mask_next;
      pair_dependent <= dependent_next;
      pair_count <= pair_write + (PAIR_BITS + 1)'(insert_valid);
    end
  end

  always_ff @(posedge gclk) begin
    logic [PAIR_BUFFERS-1:0][TAG_BITS-1:0] tag_next;
    logic [PAIR_BUFFERS-1:0][PAIR_SLOTS-1:0][SLOT_BITS-1:0] slot_next;
    logic [PAIR_BUFFERS-1:0][PAIR_SLOTS-1:0][TAG_BITS-1:0] producer_next;
    tag_next = pair_tag;
    slot_next = pair_slot;
    producer_next = pair_producer;
    if (pair_done) begin
      tag_next = tag_next >> TAG_BITS;
      slot_next = slot_next >> (PAIR_SLOTS * SLOT_BITS);
      producer_next = producer_next >> (PAIR_SLOTS * TAG_BITS);
    end
    if (insert_valid) begin
      tag_next[pair_write[PAIR_BITS-1:0]] = insert_tag;
      slot_next[pair_write[PAIR_BITS-1:0]] = insert_slot;
      producer_next[pair_write[PAIR_BITS-1:0]] = insert_producer;
    end
    pair_tag <= tag_next;
    pair_slot <= slot_next;
    pair_producer <= producer_next;
  end

  assign pool_free = POOL_COUNT_BITS'($countones(~pair_valid));

  // bank queues: the granted term leaves, later ones move up, sorted terms join at the end
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_dependent <= '0;
      queue_count <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [QUEUE-1:0] valid_next;
        logic [QUEUE-1:0] dependent_next;
        logic [QUEUE_BITS-1:0] count_next;
        valid_next = queue_valid[bank];
        dependent_next = queue_dependent[bank];
        for (int position = 0; position < QUEUE; position++) begin
          if (ready_valid && (queue_producer[bank][position] == ready_tag)) begin
            dependent_next[position] = 1'b0;
          end
        end
        count_next = queue_count[bank];
        if (granted[bank]) begin
          for (int position = 0; position < QUEUE - 1; position++) begin
            if (position >= 32'(take_second[bank])) begin
              valid_next[position] = valid_next[position + 1];
              dependent_next[position] = dependent_next[position + 1];
            end
          end
          valid_next[QUEUE-1] = 1'b0;
          count_next = count_next - 1'b1;
        end
        for (int position = 0; position < 2; position++) begin
          if (sort_valid[bank][position]) begin
            valid_next[count_next[QUEUE_INDEX_BITS-1:0]] = 1'b1;
            dependent_next[count_next[QUEUE_INDEX_BITS-1:0]] = pair_dependent[0][sort_index[bank][position]] &&
                                         !(ready_valid && (pair_producer[0][sort_index[bank][position]] == ready_tag));
            count_next = count_next + 1'b1;
          end
        end
        queue_valid[bank] <= valid_next;
        queue_dependent[bank] <= dependent_next;
        queue_count[bank] <= count_next;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [QUEUE_BITS-1:0] count_next;
      logic [QUEUE-1:0][ROW_BITS-1:0] row_next;
      logic [QUEUE-1:0][TAG_BITS-1:0] tag_next;
      logic [QUEUE-1:0][TAG_BITS-1:0] producer_next;
      row_next = queue_row[bank];
      tag_next = queue_tag[bank];
      producer_next = queue_producer[bank];
      count_next = queue_count[bank];
      if (granted[bank]) begin
        for (int position = 0; position < QUEUE - 1; position++) begin
          if (position >= 32'(take_second[bank])) begin
            row_next[position] = row_next[position + 1];
            tag_next[position] = tag_next[position + 1];
            producer_next[position] = producer_next[position + 1];
          end
        end
        count_next = count_next - 1'b1;
      end
      for (int position = 0; position < 2; position++) begin
        if (sort_valid[bank][position]) begin
          row_next[count_next[QUEUE_INDEX_BITS-1:0]] = pair_slot[0][sort_index[bank][position]][SLOT_BITS-1:BANK_BITS];
          tag_next[count_next[QUEUE_INDEX_BITS-1:0]] = pair_tag[0];
          producer_next[count_next[QUEUE_INDEX_BITS-1:0]] = pair_producer[0][sort_index[bank][position]];
          count_next = count_next + 1'b1;
        end
      end
      queue_row[bank] <= row_next;
      queue_tag[bank] <= tag_next;
      queue_producer[bank] <= producer_next;
    end
  end

  // terms of each update not yet granted
  logic [5:0] insert_count;

  assign insert_count = 6'($countones(insert_mask));

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pending_terms <= '0;
    end else begin
      for (int tag = 0; tag < TAGS; tag++) begin
        logic [BANKS-1:0] taken;
        for (int bank = 0; bank < BANKS; bank++) begin
          taken[bank] = granted[bank] && (grant_tag[bank] == TAG_BITS'(tag));
        end
        pending_terms[tag] <= pending_terms[tag] - 6'($countones(taken)) +
                              ((insert_valid && (insert_tag == TAG_BITS'(tag))) ? insert_count : 6'd0);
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

  assign granted_count = 4'($countones(granted)) + 4'(final_uses_bank);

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
      term_row[bank] <= grant_row[bank];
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

  assign busy = (|pair_valid) || (|queue_valid) || (|final_pending);

endmodule
