module shot_ingest
  import cliffside_pkg::*;
(
  input  logic gclk,
  input  logic rst_n,
  // input word from the skid buffer
  input  logic shot_valid,
  // verilator lint_off UNUSEDSIGNAL
  // bits 127:93 of the input word are ignored
  input  logic [127:0] shot_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic shot_allowed,
  output logic shot_pop,
  // search position
  input  logic [SLOT_BITS-1:0] search_epoch,
  input  logic search_drained,
  // removal read of the previous occupant
  output logic removal_request,
  output logic [BANK_BITS-1:0] removal_bank,
  output logic [ROW_BITS-1:0] removal_row,
  input  logic removal_grant,
  // entry write
  output logic write_request,
  output logic [BANK_BITS-1:0] write_bank,
  output logic [ROW_BITS-1:0] write_row,
  output logic write_geometry,
  output logic [63:0] write_geometry_data,
  output logic [31:0] write_dose_data,
  input  logic write_grant,
  // read data of the removal read
  // the previous occupant's position and listed flag
  input  logic removal_geometry_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] removal_geometry_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic removal_dose_valid,
  input  logic removal_listed,
  // bin rows
  output logic update_request,
  output logic update_urgent,
  output logic update_remove,
  output logic update_remove_column,
  output logic [ROW_BITS-1:0] update_remove_row,
  output logic update_insert,
  output logic update_insert_column,
  output logic [ROW_BITS-1:0] update_insert_row,
  output logic [SLOT_BITS-1:0] update_slot,
  output logic [SLOT_BITS-1:0] update_run_age,
  input  logic update_grant,
  input  logic update_done,
  input  logic update_listed,
  // epoch record to the search
  output logic record_valid,
  output logic [2:0] record_targets,
  output logic [SLOT_BITS-1:0] record_run_age,
  // status
  output logic busy
);

  localparam int DEPTH = 4;
  localparam int BLOCK = A3;
  localparam int AGE_MAX = WINDOW - 1;
  localparam int AHEAD = 16;
  localparam int URGENT = 4;

  typedef struct packed {
    logic bubble;
    logic eos;
    logic [11:0] base;
    logic [63:0] geometry;
    logic [SLOT_BITS-1:0] slot;
    logic [SLOT_BITS-1:0] run_age;
    logic [2:0] targets;
  } entry_t;

  entry_t queue [DEPTH];
  logic [DEPTH-1:0] queue_valid;
  logic [DEPTH-1:0] request_wait;
  logic [DEPTH-1:0] geometry_wait;
  logic [DEPTH-1:0] dose_wait;
  logic [DEPTH-1:0] previous_column;
  logic [DEPTH-1:0][ROW_BITS-1:0] previous_row;
  logic [DEPTH-1:0] previous_listed;
  logic [1:0] head;
  logic [1:0] tail;

  // sequencer state
  logic [SLOT_BITS-1:0] entry;
  logic wrapped;
  logic [SLOT_BITS-1:0] entry_count;
  logic any_shot;
  logic previous_eos;
  logic [31:0] previous_time;
  logic [SLOT_BITS-1:0] run_age;
  logic [9:0] bubbles_pending;
  logic gap_done;
  logic previous_bubble;
  logic [1:0] block_valid;
  logic [1:0][SLOT_BITS-1:0] block_age;

  // input fields
  logic [31:0] shot_time;
  logic shot_eos;
  logic time_gap;
  logic new_run;
  logic gap_bubbles;
  logic room;
  logic start_bubble;
  logic start_shot;
  logic start;

  assign shot_time = shot_data[79:48];
  assign shot_eos = shot_data[92];
  assign time_gap = (shot_time - previous_time) >= 32'(LAG_RANGE);
  assign new_run = !any_shot || previous_eos || time_gap;
  assign gap_bubbles = any_shot && !previous_eos && time_gap && !gap_done;
  assign room = !queue_valid[tail] && ((entry - search_epoch) < SLOT_BITS'(AHEAD));

  always_comb begin
    start_bubble = 1'b0;
    start_shot = 1'b0;
    if (room) begin
      if (bubbles_pending != '0) begin
        start_bubble = 1'b1;
      end else if (shot_valid && shot_allowed && !gap_bubbles) begin
        // a new run purges older entries from its row, so every search before it must have read its rows
        start_shot = !new_run || !any_shot || ((search_epoch == entry) && search_drained);
      end
    end
  end

  assign start = start_bubble || start_shot;
  assign shot_pop = start_shot;

  // targets of the new epoch that are shots
  logic [1:0] block_valid_next;
  logic [1:0][SLOT_BITS-1:0] block_age_next;
  logic [2:0] targets;
  logic [SLOT_BITS-1:0] run_age_next;

  always_comb begin
    for (int block = 0; block < 2; block++) begin
      block_age_next[block] = (block_age[block] == SLOT_BITS'(AGE_MAX)) ? block_age[block] : block_age[block] + 1'b1;
    end
    block_valid_next = block_valid;
    if (start_bubble && !previous_bubble) begin
      block_valid_next = {1'b1, block_valid[1]};
      block_age_next = {SLOT_BITS'(0), block_age_next[1]};
    end
    for (int stage = 0; stage < 3; stage++) begin
      targets[stage] = entry_count >= target_age(2'(stage));
      for (int block = 0; block < 2; block++) begin
        if (block_valid_next[block] && (block_age_next[block] >= target_age(2'(stage))) &&
            (block_age_next[block] <= target_age(2'(stage)) + SLOT_BITS'(BLOCK - 1))) begin
          targets[stage] = 1'b0;
        end
      end
    end
    if (start_shot && new_run) begin
      run_age_next = '0;
    end else if (run_age == SLOT_BITS'(AGE_MAX)) begin
      run_age_next = run_age;
    end else begin
      run_age_next = run_age + 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      entry <= '0;
      wrapped <= 1'b0;
      entry_count <= '0;
      any_shot <= 1'b0;
      previous_eos <= 1'b0;
      run_age <= '0;
      bubbles_pending <= '0;
      gap_done <= 1'b0;
      previous_bubble <= 1'b0;
      block_valid <= '0;
      block_age <= '0;
    end else begin
      if (shot_valid && shot_allowed && room && (bubbles_pending == '0) && gap_bubbles) begin
        bubbles_pending <= 10'(BLOCK);
        gap_done <= 1'b1;
      end
      if (start) begin
        entry <= entry + 1'b1;
        if (entry == SLOT_BITS'(WINDOW - 1)) begin
          wrapped <= 1'b1;
        end
        if (entry_count != SLOT_BITS'(AGE_MAX)) begin
          entry_count <= entry_count + 1'b1;
        end
        run_age <= run_age_next;
        previous_bubble <= start_bubble;
        block_valid <= block_valid_next;
        block_age <= block_age_next;
      end
      if (start_bubble) begin
        bubbles_pending <= bubbles_pending - 1'b1;
      end
      if (start_shot) begin
        any_shot <= 1'b1;
        previous_eos <= shot_eos;
        gap_done <= 1'b0;
        if (shot_eos) begin
          bubbles_pending <= 10'(BLOCK);
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (start_shot) begin
      previous_time <= shot_time;
    end
  end

  // entry queue
  logic [1:0] request_index;
  logic request_found;
  logic [1:0] geometry_index;
  logic [1:0] dose_index;

  always_comb begin
    request_found = 1'b0;
    request_index = head;
    geometry_index = head;
    dose_index = head;
    for (int offset = DEPTH - 1; offset >= 0; offset--) begin
      if (request_wait[2'(head + offset)]) begin
        request_found = 1'b1;
        request_index = 2'(head + offset);
      end
      if (geometry_wait[2'(head + offset)]) begin
        geometry_index = 2'(head + offset);
      end
      if (dose_wait[2'(head + offset)]) begin
        dose_index = 2'(head + offset);
      end
    end
  end

  assign removal_request = request_found;
  assign removal_bank = queue[request_index].slot[BANK_BITS-1:0];
  assign removal_row = queue[request_index].slot[SLOT_BITS-1:BANK_BITS];

  // head entry: bin rows, then the entry write
  typedef enum logic [1:0] {
    HEAD_IDLE,
    HEAD_UPDATE,
    HEAD_WRITE
  } head_state_t;

  head_state_t head_state;
  logic head_ready;
  logic head_listed;
  entry_t head_entry;
  logic remove_needed;

  assign head_entry = queue[head];
  assign head_ready = queue_valid[head] && !request_wait[head] && !geometry_wait[head] && !dose_wait[head];
  assign remove_needed = previous_listed[head];

  assign update_request = (head_state == HEAD_IDLE) && head_ready && (remove_needed || !head_entry.bubble);
  assign update_urgent = (head_entry.slot - search_epoch) < SLOT_BITS'(URGENT);
  assign update_remove = remove_needed;
  assign update_remove_column = previous_column[head];
  assign update_remove_row = previous_row[head];
  assign update_insert = !head_entry.bubble;
  assign update_insert_column = head_entry.geometry[8];
  assign update_insert_row = {head_entry.geometry[27:24], head_entry.geometry[12:9]};
  assign update_slot = head_entry.slot;
  assign update_run_age = head_entry.run_age;

  assign write_request = (head_state == HEAD_WRITE) ||
                         ((head_state == HEAD_IDLE) && head_ready && !remove_needed && head_entry.bubble);
  assign write_bank = head_entry.slot[BANK_BITS-1:0];
  assign write_row = head_entry.slot[SLOT_BITS-1:BANK_BITS];
  assign write_geometry = !head_entry.bubble;
  assign write_geometry_data = head_entry.geometry;
  assign write_dose_data = head_entry.bubble ? 32'd0 :
                           {6'd0, head_listed, head_entry.eos, head_entry.base, head_entry.base};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      head_state <= HEAD_IDLE;
      head_listed <= 1'b0;
    end else begin
      case (head_state)
        HEAD_IDLE: begin
          if (update_request && update_grant) begin
            head_state <= HEAD_UPDATE;
          end else if (write_request && write_grant) begin
            head_state <= HEAD_IDLE;
          end
        end
        HEAD_UPDATE: begin
          if (update_done) begin
            head_state <= HEAD_WRITE;
            head_listed <= update_listed;
          end
        end
        HEAD_WRITE: begin
          if (write_grant) begin
            head_state <= HEAD_IDLE;
          end
        end
        default: head_state <= HEAD_IDLE;
      endcase
    end
  end

  logic finish;
  assign finish = write_request && write_grant;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      request_wait <= '0;
      geometry_wait <= '0;
      dose_wait <= '0;
      previous_listed <= '0;
      head <= '0;
      tail <= '0;
      record_valid <= 1'b0;
    end else begin
      record_valid <= finish;
      if (start) begin
        queue_valid[tail] <= 1'b1;
        request_wait[tail] <= wrapped;
        geometry_wait[tail] <= wrapped;
        dose_wait[tail] <= wrapped;
        previous_listed[tail] <= 1'b0;
        tail <= tail + 1'b1;
      end
      if (removal_request && removal_grant) begin
        request_wait[request_index] <= 1'b0;
      end
      if (removal_geometry_valid) begin
        geometry_wait[geometry_index] <= 1'b0;
      end
      if (removal_dose_valid) begin
        dose_wait[dose_index] <= 1'b0;
        previous_listed[dose_index] <= removal_listed;
      end
      if (finish) begin
        queue_valid[head] <= 1'b0;
        head <= head + 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      queue[tail].bubble <= start_bubble;
      queue[tail].eos <= shot_eos;
      queue[tail].base <= shot_data[91:80];
      queue[tail].geometry <= shot_data[63:0];
      queue[tail].slot <= entry;
      queue[tail].run_age <= run_age_next;
      queue[tail].targets <= targets;
    end
    if (removal_geometry_valid) begin
      previous_column[geometry_index] <= removal_geometry_data[8];
      previous_row[geometry_index] <= {removal_geometry_data[27:24], removal_geometry_data[12:9]};
    end
  end

  always_ff @(posedge gclk) begin
    if (finish) begin
      record_targets <= head_entry.targets;
      record_run_age <= head_entry.run_age;
    end
  end

  assign busy = (|queue_valid) || (bubbles_pending != '0) || record_valid || shot_valid;

endmodule
