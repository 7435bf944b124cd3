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

  // terms and last terms from the search, registered on arrival; both take the same cycle, so that a tag's
  // count of pending terms is complete before its last term can be granted
  logic arrival_valid;
  logic [TAG_BITS-1:0] arrival_tag;
  logic [PAIR_SLOTS-1:0] arrival_mask;
  logic [PAIR_SLOTS-1:0][SLOT_BITS-1:0] arrival_slot;
  logic [PAIR_SLOTS-1:0] arrival_dependent;
  logic [PAIR_SLOTS-1:0][TAG_BITS-1:0] arrival_producer;
  logic last_valid;
  logic [TAG_BITS-1:0] last_tag;
  logic last_term;
  logic [SLOT_BITS-1:0] last_slot;
  logic last_dependent;
  logic [TAG_BITS-1:0] last_producer;

  // pairs of bin rows: the head pair is sorted into the bank queues, the others wait in a ring
  localparam int WAITING = PAIR_BUFFERS - 1;
  localparam int WAIT_BITS = $clog2(WAITING);
  localparam int COUNT_BITS = $clog2(PAIR_SLOTS + 1);

  logic head_valid;
  logic [TAG_BITS-1:0] head_tag;
  logic [PAIR_SLOTS-1:0] head_mask;
  logic [PAIR_SLOTS-1:0][SLOT_BITS-1:0] head_slot;
  logic [PAIR_SLOTS-1:0] head_dependent;
  logic [PAIR_SLOTS-1:0][TAG_BITS-1:0] head_producer;
  logic [BANKS-1:0][COUNT_BITS-1:0] head_count;

  logic [WAITING-1:0][TAG_BITS-1:0] wait_tag;
  logic [WAITING-1:0][PAIR_SLOTS-1:0] wait_mask;
  logic [WAITING-1:0][PAIR_SLOTS-1:0][SLOT_BITS-1:0] wait_slot;
  logic [WAITING-1:0][PAIR_SLOTS-1:0] wait_dependent;
  logic [WAITING-1:0][PAIR_SLOTS-1:0][TAG_BITS-1:0] wait_producer;
  logic [WAIT_BITS-1:0] wait_head;
  logic [WAIT_BITS-1:0] wait_tail;
  logic [WAIT_BITS:0] wait_count;

  // one queue of pending terms a bank, oldest first
  logic [BANKS-1:0][QUEUE-1:0] queue_valid;
  logic [BANKS-1:0][QUEUE-1:0][ROW_BITS-1:0] queue_row;
  logic [BANKS-1:0][QUEUE-1:0][TAG_BITS-1:0] queue_tag;
  logic [BANKS-1:0][QUEUE-1:0] queue_dependent;
  logic [BANKS-1:0][QUEUE-1:0][TAG_BITS-1:0] queue_producer;
  logic [BANKS-1:0][QUEUE_BITS-1:0] queue_count;
  // room for one and for two more terms, formed with the count
  logic [BANKS-1:0][1:0] queue_room;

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
  logic [TAGS-1:0] final_node_found;
  logic [TAGS-1:0][TAG_BITS-1:0] final_node_tag;

  always_comb begin
    // the lowest ready tag, by a balanced tree
    for (int tag = 0; tag < TAGS; tag++) begin
      final_node_found[tag] = final_pending[tag] && (pending_terms[tag] == '0) && !final_dependent_held[tag] &&
                              !(final_has_term[tag] && blocked[final_slot_held[tag][BANK_BITS-1:0]]);
      final_node_tag[tag] = TAG_BITS'(tag);
    end
    for (int width = 1; width < TAGS; width = width * 2) begin
      for (int tag = 0; tag + width < TAGS; tag = tag + 2 * width) begin
        if (!final_node_found[tag]) begin
          final_node_found[tag] = final_node_found[tag + width];
          final_node_tag[tag] = final_node_tag[tag + width];
        end
      end
    end
    final_found = final_node_found[0];
    final_choice = final_node_tag[0];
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

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      arrival_valid <= insert_valid;
      last_valid <= final_valid;
    end
  end

  always_ff @(posedge gclk) begin
    arrival_tag <= insert_tag;
    arrival_mask <= insert_mask;
    arrival_slot <= insert_slot;
    arrival_producer <= insert_producer;
    for (int index = 0; index < PAIR_SLOTS; index++) begin
      arrival_dependent[index] <= insert_dependent[index] && !(ready_valid && (insert_producer[index] == ready_tag));
    end
    last_tag <= final_tag;
    last_term <= final_term;
    last_slot <= final_slot;
    last_dependent <= final_dependent && !(ready_valid && (final_producer == ready_tag));
    last_producer <= final_producer;
  end

  // sorting of the head pair into the bank queues, up to two terms a bank a cycle; each bank's count of
  // terms in the head pair is kept in a register, so that the end of the pair is known early in the cycle
  logic [BANKS-1:0][1:0] sort_valid;
  logic [BANKS-1:0][COUNT_BITS-1:0] sort_taken;
  logic [BANKS-1:0] bank_done;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      sort_valid[bank][0] = (head_count[bank] != '0) && queue_room[bank][0];
      sort_valid[bank][1] = (head_count[bank] > COUNT_BITS'(1)) && queue_room[bank][1];
      sort_taken[bank] = COUNT_BITS'(sort_valid[bank][0]) + COUNT_BITS'(sort_valid[bank][1]);
      bank_done[bank] = head_count[bank] == sort_taken[bank];
    end
  end

  // the first and second term of each bank, by a prefix tree over the pair's slots
  logic [BANKS-1:0][PAIR_SLOTS-1:0] bank_terms;
  logic [BANKS-1:0][PAIR_SLOTS-1:0] first_term;
  logic [BANKS-1:0][PAIR_SLOTS-1:0] second_term;
  logic [BANKS-1:0][1:0][ROW_BITS-1:0] sort_row;
  logic [BANKS-1:0][1:0][TAG_BITS-1:0] sort_producer;
  logic [BANKS-1:0][1:0] sort_dependent;
  logic [PAIR_SLOTS-1:0] sorted;

  always_comb begin
    sorted = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [PAIR_SLOTS-1:0] any_below;
      logic [PAIR_SLOTS-1:0] two_below;
      logic [PAIR_SLOTS-1:0] any_level;
      logic [PAIR_SLOTS-1:0] two_level;
      for (int index = 0; index < PAIR_SLOTS; index++) begin
        bank_terms[bank][index] = head_mask[index] && (head_slot[index][BANK_BITS-1:0] == BANK_BITS'(bank));
      end

      // terms at or below each slot: any, and two or more
      any_below = bank_terms[bank];
      two_below = '0;
      for (int distance = 1; distance < PAIR_SLOTS; distance = distance * 2) begin
        any_level = any_below;
        two_level = two_below;
        for (int index = distance; index < PAIR_SLOTS; index++) begin
          two_below[index] = two_level[index] || two_level[index - distance] ||
                             (any_level[index] && any_level[index - distance]);
          any_below[index] = any_level[index] || any_level[index - distance];
        end
      end
      first_term[bank][0] = bank_terms[bank][0];
      second_term[bank][0] = 1'b0;
      for (int index = 1; index < PAIR_SLOTS; index++) begin
        first_term[bank][index] = bank_terms[bank][index] && !any_below[index - 1];
        second_term[bank][index] = bank_terms[bank][index] && any_below[index - 1] && !two_below[index - 1];
      end

      sort_row[bank] = '0;
      sort_producer[bank] = '0;
      sort_dependent[bank] = '0;
      for (int index = 0; index < PAIR_SLOTS; index++) begin
        if (first_term[bank][index]) begin
          sort_row[bank][0] = sort_row[bank][0] | head_slot[index][SLOT_BITS-1:BANK_BITS];
          sort_producer[bank][0] = sort_producer[bank][0] | head_producer[index];
          sort_dependent[bank][0] = sort_dependent[bank][0] | head_dependent[index];
        end
        if (second_term[bank][index]) begin
          sort_row[bank][1] = sort_row[bank][1] | head_slot[index][SLOT_BITS-1:BANK_BITS];
          sort_producer[bank][1] = sort_producer[bank][1] | head_producer[index];
          sort_dependent[bank][1] = sort_dependent[bank][1] | head_dependent[index];
        end
      end
      if (sort_valid[bank][0]) begin
        sorted = sorted | first_term[bank];
      end
      if (sort_valid[bank][1]) begin
        sorted = sorted | second_term[bank];
      end
    end
  end

  // head pair, loaded from the ring, or from the arrival register when the ring is empty, with the terms of
  // each bank counted on the way
  logic pair_done;
  logic head_load;
  logic wait_pop;
  logic wait_push;
  logic ring_empty;
  logic front_valid;
  logic [TAG_BITS-1:0] front_tag;
  logic [PAIR_SLOTS-1:0] front_mask;
  logic [PAIR_SLOTS-1:0][SLOT_BITS-1:0] front_slot;
  logic [PAIR_SLOTS-1:0] front_dependent;
  logic [PAIR_SLOTS-1:0][TAG_BITS-1:0] front_producer;
  logic [BANKS-1:0][COUNT_BITS-1:0] front_count;

  assign pair_done = head_valid && (&bank_done);
  assign head_load = !head_valid || pair_done;
  assign ring_empty = wait_count == '0;
  assign wait_pop = head_load && !ring_empty;
  assign wait_push = arrival_valid && !(head_load && ring_empty);
  assign front_valid = !ring_empty || arrival_valid;
  assign front_tag = ring_empty ? arrival_tag : wait_tag[wait_head];
  assign front_mask = ring_empty ? arrival_mask : wait_mask[wait_head];
  assign front_slot = ring_empty ? arrival_slot : wait_slot[wait_head];
  assign front_dependent = ring_empty ? arrival_dependent : wait_dependent[wait_head];
  assign front_producer = ring_empty ? arrival_producer : wait_producer[wait_head];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [PAIR_SLOTS-1:0] front_terms;
      for (int index = 0; index < PAIR_SLOTS; index++) begin
        front_terms[index] = front_mask[index] && (front_slot[index][BANK_BITS-1:0] == BANK_BITS'(bank));
      end
      front_count[bank] = COUNT_BITS'($countones(front_terms));
    end
  end

  // the free slot at the tail of the ring takes the arrival register in every cycle, valid or not, so that
  // the wide write enables come from a register
  logic [WAITING-1:0] tail_open;
  logic [WAIT_BITS-1:0] tail_next;
  logic [WAIT_BITS:0] wait_count_next;

  always_comb begin
    tail_next = wait_tail;
    if (wait_push) begin
      tail_next = (wait_tail == WAIT_BITS'(WAITING - 1)) ? '0 : wait_tail + 1'b1;
    end
    wait_count_next = wait_count + (WAIT_BITS + 1)'(wait_push) - (WAIT_BITS + 1)'(wait_pop);
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_mask <= '0;
      head_count <= '0;
      head_dependent <= '0;
      wait_dependent <= '0;
      wait_head <= '0;
      wait_tail <= '0;
      wait_count <= '0;
      tail_open <= WAITING'(1);
    end else begin
      for (int index = 0; index < PAIR_SLOTS; index++) begin
        if (ready_valid && (head_producer[index] == ready_tag)) begin
          head_dependent[index] <= 1'b0;
        end
        for (int buffer = 0; buffer < WAITING; buffer++) begin
          if (ready_valid && (wait_producer[buffer][index] == ready_tag)) begin
            wait_dependent[buffer][index] <= 1'b0;
          end
        end
      end
      head_mask <= head_mask & ~sorted;
      for (int bank = 0; bank < BANKS; bank++) begin
        head_count[bank] <= head_count[bank] - sort_taken[bank];
      end
      if (head_load) begin
        head_valid <= front_valid;
        head_mask <= front_valid ? front_mask : '0;
        head_count <= front_valid ? front_count : '0;
        for (int index = 0; index < PAIR_SLOTS; index++) begin
          head_dependent[index] <= front_dependent[index] && !(ready_valid && (front_producer[index] == ready_tag));
        end
      end
      if (wait_pop) begin
        wait_head <= (wait_head == WAIT_BITS'(WAITING - 1)) ? '0 : wait_head + 1'b1;
      end
      for (int buffer = 0; buffer < WAITING; buffer++) begin
        if (tail_open[buffer]) begin
          for (int index = 0; index < PAIR_SLOTS; index++) begin
            wait_dependent[buffer][index] <= arrival_dependent[index] &&
                                             !(ready_valid && (arrival_producer[index] == ready_tag));
          end
        end
      end
      wait_tail <= tail_next;
      wait_count <= wait_count_next;
      for (int buffer = 0; buffer < WAITING; buffer++) begin
        tail_open[buffer] <= (tail_next == WAIT_BITS'(buffer)) && (wait_count_next != (WAIT_BITS + 1)'(WAITING));
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (head_load) begin
      head_tag <= front_tag;
      head_slot <= front_slot;
      head_producer <= front_producer;
    end
    for (int buffer = 0; buffer < WAITING; buffer++) begin
      if (tail_open[buffer]) begin
        wait_tag[buffer] <= arrival_tag;
        wait_mask[buffer] <= arrival_mask;
        wait_slot[buffer] <= arrival_slot;
        wait_producer[buffer] <= arrival_producer;
      end
    end
  end

  assign pool_free = POOL_COUNT_BITS'(PAIR_BUFFERS) - POOL_COUNT_BITS'(arrival_valid) - POOL_COUNT_BITS'(head_valid) -
                     POOL_COUNT_BITS'(wait_count);

  // bank queues: the granted term leaves, later ones move up, sorted terms join at the end
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_dependent <= '0;
      queue_count <= '0;
      queue_room <= '1;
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
            dependent_next[count_next[QUEUE_INDEX_BITS-1:0]] = sort_dependent[bank][position] &&
                                                               !(ready_valid && (sort_producer[bank][position] == ready_tag));
            count_next = count_next + 1'b1;
          end
        end
        queue_valid[bank] <= valid_next;
        queue_dependent[bank] <= dependent_next;
        queue_count[bank] <= count_next;
        queue_room[bank] <= {count_next <= QUEUE_BITS'(QUEUE - 2), count_next != QUEUE_BITS'(QUEUE)};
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
          row_next[count_next[QUEUE_INDEX_BITS-1:0]] = sort_row[bank][position];
          tag_next[count_next[QUEUE_INDEX_BITS-1:0]] = head_tag;
          producer_next[count_next[QUEUE_INDEX_BITS-1:0]] = sort_producer[bank][position];
          count_next = count_next + 1'b1;
        end
      end
      queue_row[bank] <= row_next;
      queue_tag[bank] <= tag_next;
      queue_producer[bank] <= producer_next;
    end
  end

  // terms of each update not yet granted
  logic [5:0] arrival_count;

  assign arrival_count = 6'($countones(arrival_mask));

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
                              ((arrival_valid && (arrival_tag == TAG_BITS'(tag))) ? arrival_count : 6'd0);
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
      if (last_valid) begin
        final_pending[last_tag] <= 1'b1;
        final_dependent_held[last_tag] <= last_term && last_dependent && !(ready_valid && (last_producer == ready_tag));
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (last_valid) begin
      final_has_term[last_tag] <= last_term;
      final_slot_held[last_tag] <= last_slot;
      final_producer_held[last_tag] <= last_producer;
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

  assign busy = arrival_valid || last_valid || head_valid || (wait_count != '0) || (|queue_valid) || (|final_pending);

endmodule
