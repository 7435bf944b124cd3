module neighbor_search
  import cliffside_pkg::*;
(
  input  logic gclk,
  input  logic rst_n,
  // epoch records from ingest
  input  logic record_valid,
  input  logic [2:0] record_targets,
  input  logic [SLOT_BITS-1:0] record_run_age,
  output logic [SLOT_BITS-1:0] search_epoch,
  output logic search_drained,
  // update allocation
  input  logic tag_available,
  input  logic [TAG_BITS-1:0] free_tag,
  input  logic allocate_room,
  input  logic [EPOCH_BITS-1:0] written_epoch,
  output logic allocate,
  output logic [1:0] allocate_stage,
  output logic [SLOT_BITS-1:0] allocate_epoch,
  output logic [SLOT_BITS-1:0] allocate_slot,
  // target read
  output logic target_request,
  output logic [BANK_BITS-1:0] target_bank,
  output logic [ROW_BITS-1:0] target_row,
  output logic [TAG_BITS-1:0] target_update,
  input  logic target_grant,
  input  logic target_geometry_valid,
  input  logic [31:0] target_geometry_data,
  // bin rows
  output logic bin_request,
  output logic [1:0][ROW_BITS-1:0] bin_row,
  input  logic bin_grant,
  input  logic bin_response_valid,
  input  logic [1:0][BIN_COUNT_BITS-1:0] bin_count,
  input  logic [1:0][BIN_CAPACITY-1:0][SLOT_BITS-1:0] bin_slots,
  // producers that became ready
  input  logic ready_valid,
  input  logic [TAG_BITS-1:0] ready_tag,
  // terms to the pool
  input  logic [POOL_COUNT_BITS-1:0] pool_free,
  output logic insert_valid,
  output logic [TAG_BITS-1:0] insert_tag,
  output logic [PAIR_SLOTS-1:0] insert_mask,
  output logic [PAIR_SLOTS-1:0][SLOT_BITS-1:0] insert_slot,
  output logic [PAIR_SLOTS-1:0] insert_dependent,
  output logic [PAIR_SLOTS-1:0][TAG_BITS-1:0] insert_producer,
  // last term of an update
  output logic final_valid,
  output logic [TAG_BITS-1:0] final_tag,
  output logic final_term,
  output logic [SLOT_BITS-1:0] final_slot,
  output logic final_dependent,
  output logic [TAG_BITS-1:0] final_producer,
  output logic busy
);

  localparam int RECORDS = 16;
  localparam int TARGETS = 4;
  localparam int PRODUCER_EPOCHS = 2 ** PRODUCER_BITS;

  // epoch records
  logic [RECORDS-1:0][2:0] record_targets_queue;
  logic [RECORDS-1:0][SLOT_BITS-1:0] record_run_age_queue;
  logic [3:0] record_head;
  logic [3:0] record_tail;
  logic [4:0] record_count;
  logic record_pop;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      record_head <= '0;
      record_tail <= '0;
      record_count <= '0;
    end else begin
      if (record_valid) begin
        record_tail <= record_tail + 1'b1;
      end
      if (record_pop) begin
        record_head <= record_head + 1'b1;
      end
      record_count <= record_count + 5'(record_valid) - 5'(record_pop);
    end
  end

  always_ff @(posedge gclk) begin
    if (record_valid) begin
      record_targets_queue[record_tail] <= record_targets;
      record_run_age_queue[record_tail] <= record_run_age;
    end
  end

  // allocation, one stage a cycle
  logic [1:0] stage;
  logic [2:0] head_targets;
  logic [SLOT_BITS-1:0] head_run_age;
  logic head_present;
  logic stage_shot;
  logic window_room;
  logic [TARGETS-1:0] target_valid;
  logic [1:0] target_tail;
  logic [1:0] target_head;
  logic step;

  assign head_present = record_count != '0;
  assign head_targets = record_targets_queue[record_head];
  assign head_run_age = record_run_age_queue[record_head];
  assign stage_shot = (stage == 2'd0) ? head_targets[0] : ((stage == 2'd1) ? head_targets[1] : head_targets[2]);
  // every epoch more than PRODUCER_EPOCHS - 1 behind the search has written back, so producers are found in
  // a table of the last PRODUCER_EPOCHS epochs
  assign window_room = (EPOCH_BITS'(search_epoch) - written_epoch) <= EPOCH_BITS'(PRODUCER_EPOCHS - 1);
  assign allocate = head_present && stage_shot && tag_available && allocate_room && window_room && !target_valid[target_tail];
  assign step = head_present && window_room && (!stage_shot || allocate);
  assign record_pop = step && (stage == 2'd2);
  assign allocate_stage = stage;
  assign allocate_epoch = search_epoch;

  // the next target slot is registered with the step because it drives many registers
  logic [SLOT_BITS-1:0] second_slot;
  logic [SLOT_BITS-1:0] third_slot;
  logic [SLOT_BITS-1:0] next_first_slot;

  assign second_slot = search_epoch - SLOT_BITS'(A2);
  assign third_slot = search_epoch - SLOT_BITS'(A3);
  assign next_first_slot = search_epoch - SLOT_BITS'(A1 - 1);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      stage <= '0;
      search_epoch <= '0;
      allocate_slot <= -SLOT_BITS'(A1);
    end else if (step) begin
      if (stage == 2'd2) begin
        stage <= '0;
        search_epoch <= search_epoch + 1'b1;
        allocate_slot <= next_first_slot;
      end else begin
        stage <= stage + 1'b1;
        allocate_slot <= (stage == 2'd0) ? second_slot : third_slot;
      end
    end
  end

  // producer of each update of the last eight epochs, until it is ready
  logic [PRODUCER_EPOCHS-1:0][2:0] producer_busy;
  logic [PRODUCER_EPOCHS-1:0][2:0][TAG_BITS-1:0] producer_tag;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      producer_busy <= '0;
    end else begin
      for (int epoch = 0; epoch < PRODUCER_EPOCHS; epoch++) begin
        for (int index = 0; index < 3; index++) begin
          if (ready_valid && (producer_tag[epoch][index] == ready_tag)) begin
            producer_busy[epoch][index] <= 1'b0;
          end
        end
      end
      if (step) begin
        producer_busy[search_epoch[PRODUCER_BITS-1:0]][stage] <= allocate;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (allocate) begin
      producer_tag[search_epoch[PRODUCER_BITS-1:0]][stage] <= free_tag;
    end
  end

  // targets waiting for their geometry and their row reads
  logic [TARGETS-1:0] target_requested;
  logic [TARGETS-1:0] target_geometry_ready;
  logic [TARGETS-1:0][TAG_BITS-1:0] target_tag;
  logic [TARGETS-1:0][1:0] target_stage;
  logic [TARGETS-1:0][SLOT_BITS-1:0] target_epoch;
  logic [TARGETS-1:0][SLOT_BITS-1:0] target_run_age;
  logic [TARGETS-1:0][SLOT_BITS-1:0] target_slot;
  logic [TARGETS-1:0][31:0] target_position;
  logic [1:0] request_index;
  logic request_found;
  logic [1:0] geometry_index;
  logic pair;
  logic bin_issue;
  logic [POOL_COUNT_BITS-1:0] pairs_in_flight;
  logic pair_done;

  always_comb begin
    request_found = 1'b0;
    request_index = target_head;
    geometry_index = target_head;
    for (int offset = TARGETS - 1; offset >= 0; offset--) begin
      if (target_valid[2'(target_head + offset)] && !target_requested[2'(target_head + offset)]) begin
        request_found = 1'b1;
        request_index = 2'(target_head + offset);
      end
      if (target_valid[2'(target_head + offset)] && target_requested[2'(target_head + offset)] &&
          !target_geometry_ready[2'(target_head + offset)]) begin
        geometry_index = 2'(target_head + offset);
      end
    end
  end

  assign target_request = request_found;
  assign target_bank = target_slot[request_index][BANK_BITS-1:0];
  assign target_row = target_slot[request_index][SLOT_BITS-1:BANK_BITS];
  assign target_update = target_tag[request_index];

  // rows of the four bins nearest the target
  // bin columns bx[4:0] and rows by[3:0] of the target's own bin and of its neighbors on the side of x[7], y[7]
  logic [4:0] bin_x;
  logic [3:0] bin_y;
  logic [4:0] side_x;
  logic [3:0] side_y;
  logic [3:0] row_y;

  assign bin_x = target_position[target_head][12:8];
  assign bin_y = target_position[target_head][27:24];
  assign side_x = target_position[target_head][7] ? bin_x + 1'b1 : bin_x - 1'b1;
  assign side_y = target_position[target_head][23] ? bin_y + 1'b1 : bin_y - 1'b1;
  assign row_y = pair ? side_y : bin_y;

  // the two columns always lie in different memories
  assign bin_row[0] = side_x[0] ? {row_y, bin_x[4:1]} : {row_y, side_x[4:1]};
  assign bin_row[1] = bin_x[0] ? {row_y, bin_x[4:1]} : {row_y, side_x[4:1]};

  assign bin_request = target_valid[target_head] && target_geometry_ready[target_head] &&
                       (pool_free > pairs_in_flight);
  assign bin_issue = bin_request && bin_grant;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      target_valid <= '0;
      target_requested <= '0;
      target_geometry_ready <= '0;
      target_head <= '0;
      target_tail <= '0;
      pair <= 1'b0;
    end else begin
      if (allocate) begin
        target_valid[target_tail] <= 1'b1;
        target_requested[target_tail] <= 1'b0;
        target_geometry_ready[target_tail] <= 1'b0;
        target_tail <= target_tail + 1'b1;
      end
      if (target_request && target_grant) begin
        target_requested[request_index] <= 1'b1;
      end
      if (target_geometry_valid) begin
        target_geometry_ready[geometry_index] <= 1'b1;
      end
      if (bin_issue) begin
        pair <= !pair;
        if (pair) begin
          target_valid[target_head] <= 1'b0;
          target_head <= target_head + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (allocate) begin
      target_tag[target_tail] <= free_tag;
      target_stage[target_tail] <= stage;
      target_epoch[target_tail] <= search_epoch;
      target_run_age[target_tail] <= head_run_age;
      target_slot[target_tail] <= allocate_slot;
    end
    if (target_geometry_valid) begin
      target_position[geometry_index] <= target_geometry_data;
    end
  end

  // context of the row reads in flight
  logic [2:0] read_valid;
  logic [2:0] read_last;
  logic [2:0][TAG_BITS-1:0] read_tag;
  logic [2:0][1:0] read_stage;
  logic [2:0][SLOT_BITS-1:0] read_epoch;
  logic [2:0][SLOT_BITS-1:0] read_run_age;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      read_valid <= '0;
      pairs_in_flight <= '0;
    end else begin
      read_valid <= {read_valid[1:0], bin_issue};
      pairs_in_flight <= pairs_in_flight + POOL_COUNT_BITS'(bin_issue) - POOL_COUNT_BITS'(pair_done);
    end
  end

  always_ff @(posedge gclk) begin
    read_last <= {read_last[1:0], pair};
    read_tag <= {read_tag[1:0], target_tag[target_head]};
    read_stage <= {read_stage[1:0], target_stage[target_head]};
    read_epoch <= {read_epoch[1:0], target_epoch[target_head]};
    read_run_age <= {read_run_age[1:0], target_run_age[target_head]};
  end

  // filter: written before the target, in its run, inside the age margin
  logic [PAIR_SLOTS-1:0][SLOT_BITS-1:0] row_slot;
  logic [PAIR_SLOTS-1:0] row_present;
  logic [PAIR_SLOTS-1:0][SLOT_BITS-1:0] age;
  logic [PAIR_SLOTS-1:0] keep;
  logic [PAIR_SLOTS-1:0][1:0] producer_stage;
  logic [PAIR_SLOTS-1:0][SLOT_BITS-1:0] distance;
  logic [PAIR_SLOTS-1:0][SLOT_BITS-1:0] producer_epoch;
  logic [PAIR_SLOTS-1:0] dependent;
  logic [PAIR_SLOTS-1:0][TAG_BITS-1:0] producer;
  logic [PAIR_SLOTS-1:0][RANK_BITS-1:0] rank;
  logic [SLOT_BITS-1:0] filter_epoch;
  logic [1:0] filter_stage;
  logic [SLOT_BITS-1:0] filter_run_age;

  assign filter_epoch = read_epoch[2];
  assign filter_stage = read_stage[2];
  assign filter_run_age = read_run_age[2];

  always_comb begin
    for (int column = 0; column < 2; column++) begin
      for (int position = 0; position < BIN_CAPACITY; position++) begin
        row_slot[column * BIN_CAPACITY + position] = bin_slots[column][position];
        row_present[column * BIN_CAPACITY + position] = BIN_COUNT_BITS'(position) < bin_count[column];
      end
    end
    for (int index = 0; index < PAIR_SLOTS; index++) begin
      age[index] = filter_epoch - row_slot[index];
      keep[index] = row_present[index] && (age[index] > target_age(filter_stage)) &&
                    (age[index] <= filter_run_age) && (age[index] < SLOT_BITS'(AGE_LIMIT));
      // the producer's epoch is the neighbor's entry plus the producer's target age
      if (age[index] <= SLOT_BITS'(A2)) begin
        producer_stage[index] = 2'd0;
        distance[index] = age[index] - SLOT_BITS'(A1);
        producer_epoch[index] = row_slot[index] + SLOT_BITS'(A1);
      end else if (age[index] <= SLOT_BITS'(A3)) begin
        producer_stage[index] = 2'd1;
        distance[index] = age[index] - SLOT_BITS'(A2);
        producer_epoch[index] = row_slot[index] + SLOT_BITS'(A2);
      end else begin
        producer_stage[index] = 2'd2;
        distance[index] = age[index] - SLOT_BITS'(A3);
        producer_epoch[index] = row_slot[index] + SLOT_BITS'(A3);
      end
    end
  end

  // producer lookup, a cycle after the ages
  logic classify_valid;
  logic classify_last;
  logic [TAG_BITS-1:0] classify_tag;
  logic [PAIR_SLOTS-1:0] classify_keep;
  logic [PAIR_SLOTS-1:0][SLOT_BITS-1:0] classify_slot;
  logic [PAIR_SLOTS-1:0][1:0] classify_stage;
  logic [PAIR_SLOTS-1:0][SLOT_BITS-1:0] classify_epoch;
  logic [PAIR_SLOTS-1:0][RANK_BITS-1:0] classify_distance;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      classify_valid <= 1'b0;
    end else begin
      classify_valid <= bin_response_valid;
    end
  end

  always_ff @(posedge gclk) begin
    classify_last <= read_last[2];
    classify_tag <= read_tag[2];
    classify_keep <= keep;
    classify_slot <= row_slot;
    classify_stage <= producer_stage;
    classify_epoch <= producer_epoch;
    for (int index = 0; index < PAIR_SLOTS; index++) begin
      classify_distance[index] <= distance[index][RANK_BITS-1:0];
    end
  end

  always_comb begin
    for (int index = 0; index < PAIR_SLOTS; index++) begin
      logic [SLOT_BITS-1:0] behind;
      behind = search_epoch - classify_epoch[index];
      producer[index] = producer_tag[classify_epoch[index][PRODUCER_BITS-1:0]][classify_stage[index]];
      // the table entry of an epoch PRODUCER_EPOCHS or more behind the search is reused, but its update is ready
      dependent[index] = (behind < SLOT_BITS'(PRODUCER_EPOCHS)) &&
                         producer_busy[classify_epoch[index][PRODUCER_BITS-1:0]][classify_stage[index]] &&
                         !(ready_valid && (ready_tag == producer[index]));
      // later producers rank higher
      rank[index] = dependent[index] ? RANK_BITS'(PRODUCER_EPOCHS) - classify_distance[index] : '0;
    end
  end

  logic filter_valid;
  logic filter_last;
  logic [TAG_BITS-1:0] filter_tag;
  logic [PAIR_SLOTS-1:0] filter_keep;
  logic [PAIR_SLOTS-1:0][SLOT_BITS-1:0] filter_slot;
  logic [PAIR_SLOTS-1:0] filter_dependent;
  logic [PAIR_SLOTS-1:0][TAG_BITS-1:0] filter_producer;
  logic [PAIR_SLOTS-1:0][RANK_BITS-1:0] filter_rank;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      filter_valid <= 1'b0;
    end else begin
      filter_valid <= classify_valid;
    end
  end

  always_ff @(posedge gclk) begin
    filter_last <= classify_last;
    filter_tag <= classify_tag;
    filter_keep <= classify_keep;
    filter_slot <= classify_slot;
    filter_producer <= producer;
    filter_rank <= rank;
    for (int index = 0; index < PAIR_SLOTS; index++) begin
      filter_dependent[index] <= dependent[index];
    end
  end

  // best candidate for the last term by a balanced tree of comparisons, a cycle ahead of its use; on equal
  // ranks the lower slot wins
  logic [PAIR_SLOTS-1:0] node_found;
  logic [PAIR_SLOTS-1:0][4:0] node_index;
  logic [PAIR_SLOTS-1:0][RANK_BITS-1:0] node_rank;

  always_comb begin
    for (int index = 0; index < PAIR_SLOTS; index++) begin
      node_found[index] = filter_keep[index];
      node_index[index] = 5'(index);
      node_rank[index] = filter_rank[index];
    end
    for (int width = 1; width < PAIR_SLOTS; width = width * 2) begin
      for (int index = 0; index + width < PAIR_SLOTS; index = index + 2 * width) begin
        if (node_found[index + width] && (!node_found[index] || (node_rank[index + width] > node_rank[index]))) begin
          node_found[index] = 1'b1;
          node_index[index] = node_index[index + width];
          node_rank[index] = node_rank[index + width];
        end
      end
    end
  end

  logic choice_valid;
  logic choice_last;
  logic [TAG_BITS-1:0] choice_tag;
  logic [PAIR_SLOTS-1:0] choice_keep;
  logic [PAIR_SLOTS-1:0][SLOT_BITS-1:0] choice_slot;
  logic [PAIR_SLOTS-1:0] choice_dependent;
  logic [PAIR_SLOTS-1:0][TAG_BITS-1:0] choice_producer;
  logic choice_found;
  logic [4:0] choice_index;
  logic [RANK_BITS-1:0] choice_rank;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= filter_valid;
    end
  end

  always_ff @(posedge gclk) begin
    choice_last <= filter_last;
    choice_tag <= filter_tag;
    choice_keep <= filter_keep;
    choice_slot <= filter_slot;
    choice_producer <= filter_producer;
    for (int index = 0; index < PAIR_SLOTS; index++) begin
      choice_dependent[index] <= filter_dependent[index] && !(ready_valid && (ready_tag == filter_producer[index]));
    end
    choice_found <= node_found[0];
    choice_index <= node_index[0];
    choice_rank <= node_rank[0];
  end

  assign pair_done = choice_valid;

  // the most recently produced dependency of an update is held back as its last term
  logic [PAIR_SLOTS-1:0] current_dependent;
  logic held_valid;
  logic [SLOT_BITS-1:0] held_slot;
  logic held_dependent;
  logic [TAG_BITS-1:0] held_producer;
  logic [RANK_BITS-1:0] held_rank;
  logic held_dependent_now;
  logic take;
  logic swap;

  always_comb begin
    for (int index = 0; index < PAIR_SLOTS; index++) begin
      current_dependent[index] = choice_dependent[index] && !(ready_valid && (ready_tag == choice_producer[index]));
    end
    held_dependent_now = held_dependent && !(ready_valid && (ready_tag == held_producer));
    take = choice_valid && choice_found && !held_valid;
    swap = choice_valid && choice_found && held_valid && (choice_rank > held_rank);
  end

  always_comb begin
    insert_tag = choice_tag;
    insert_mask = choice_keep;
    insert_slot = choice_slot;
    insert_dependent = current_dependent;
    insert_producer = choice_producer;
    if (take) begin
      insert_mask[choice_index] = 1'b0;
    end
    if (swap) begin
      insert_slot[choice_index] = held_slot;
      insert_dependent[choice_index] = held_dependent_now;
      insert_producer[choice_index] = held_producer;
    end
    insert_valid = choice_valid && (|insert_mask);
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_dependent <= 1'b0;
    end else begin
      held_dependent <= held_dependent_now;
      if (take || swap) begin
        held_valid <= 1'b1;
        held_dependent <= current_dependent[choice_index];
      end
      if (choice_valid && choice_last) begin
        held_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (take || swap) begin
      held_slot <= choice_slot[choice_index];
      held_producer <= choice_producer[choice_index];
      held_rank <= choice_rank;
    end
  end

  // the update's search ends with its last term, or with none
  always_comb begin
    final_valid = choice_valid && choice_last;
    final_tag = choice_tag;
    final_term = held_valid || choice_found;
    final_slot = held_slot;
    final_dependent = held_dependent_now;
    final_producer = held_producer;
    if (take || swap) begin
      final_slot = choice_slot[choice_index];
      final_dependent = current_dependent[choice_index];
      final_producer = choice_producer[choice_index];
    end
  end

  assign search_drained = (target_valid == '0) && (read_valid == '0) && !classify_valid && !filter_valid && !choice_valid;
  assign busy = head_present || !search_drained || held_valid;

endmodule
