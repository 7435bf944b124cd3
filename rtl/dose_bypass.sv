module dose_bypass
  import cliffside_pkg::*;
(
  input  logic gclk,
  input  logic rst_n,
  // new doses from the dose update
  input  logic insert,
  input  logic [SLOT_BITS-1:0] insert_slot,
  input  logic [1:0] insert_stage,
  input  logic [EPOCH_BITS-1:0] insert_epoch,
  input  logic [DOSE_WORD_BITS-1:0] insert_word,
  // lookups at the lanes' dose inputs
  input  logic [LANES-1:0][SLOT_BITS-1:0] lookup_slot,
  input  logic [LANES-1:0][1:0] lookup_stage,
  output logic [LANES-1:0] lookup_hit,
  output logic [LANES-1:0][11:0] lookup_dose,
  // write-back once every term of the epoch and of earlier epochs has read its dose
  input  logic [EPOCH_BITS-1:0] written_epoch,
  output logic write_back_request,
  output logic [BANK_BITS-1:0] write_back_bank,
  output logic [ROW_BITS-1:0] write_back_row,
  output logic [31:0] write_back_data,
  input  logic write_back_grant,
  output logic [BYPASS_COUNT_BITS-1:0] count,
  output logic busy
);

  localparam int ENTRIES = BYPASS_ENTRIES;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  // readers granted before the write still select the entry up to this many cycles later
  localparam int HOLD = DOSE_OFFSET + 3;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] writing;
  logic [ENTRIES-1:0][3:0] hold;
  logic [ENTRIES-1:0][SLOT_BITS-1:0] slot;
  logic [ENTRIES-1:0][1:0] stage;
  logic [ENTRIES-1:0][EPOCH_BITS-1:0] epoch;
  logic [ENTRIES-1:0][DOSE_WORD_BITS-1:0] word;

  // lookups; an update has at most one entry, so the matches are merged by an OR tree
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [ENTRIES-1:0] match;
      lookup_dose[lane] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        match[entry] = valid[entry] && (slot[entry] == lookup_slot[lane]) && (stage[entry] == lookup_stage[lane]);
        lookup_dose[lane] = lookup_dose[lane] | (word[entry][11:0] & {12{match[entry]}});
      end
      lookup_hit[lane] = |match;
      if (insert && (insert_slot == lookup_slot[lane]) && (insert_stage == lookup_stage[lane])) begin
        lookup_hit[lane] = 1'b1;
        lookup_dose[lane] = insert_word[11:0];
      end
    end
  end

  // free entry for the insert
  logic [INDEX_BITS-1:0] free_entry;

  always_comb begin
    free_entry = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        free_entry = INDEX_BITS'(entry);
      end
    end
  end

  // write-back candidate, held until granted
  logic candidate_valid;
  logic [INDEX_BITS-1:0] candidate;
  logic next_found;
  logic [INDEX_BITS-1:0] next_candidate;

  always_comb begin
    next_found = 1'b0;
    next_candidate = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (valid[entry] && eligible[entry] && !writing[entry] &&
          !(candidate_valid && (candidate == INDEX_BITS'(entry)))) begin
        next_found = 1'b1;
        next_candidate = INDEX_BITS'(entry);
      end
    end
  end

  assign write_back_request = candidate_valid;
  assign write_back_bank = slot[candidate][BANK_BITS-1:0];
  assign write_back_row = slot[candidate][SLOT_BITS-1:BANK_BITS];
  assign write_back_data = {6'd0, word[candidate]};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid <= '0;
      eligible <= '0;
      writing <= '0;
      candidate_valid <= 1'b0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (valid[entry] && ((written_epoch - epoch[entry]) < EPOCH_BITS'(2 ** (EPOCH_BITS - 1)))) begin
          eligible[entry] <= 1'b1;
        end
        if (writing[entry]) begin
          hold[entry] <= hold[entry] - 1'b1;
          if (hold[entry] == 4'd1) begin
            valid[entry] <= 1'b0;
            writing[entry] <= 1'b0;
          end
        end
      end
      if (write_back_grant) begin
        writing[candidate] <= 1'b1;
        hold[candidate] <= 4'(HOLD);
        candidate_valid <= next_found;
        candidate <= next_candidate;
      end else if (!candidate_valid) begin
        candidate_valid <= next_found;
        candidate <= next_candidate;
      end
      if (insert) begin
        valid[free_entry] <= 1'b1;
        eligible[free_entry] <= 1'b0;
        writing[free_entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (insert) begin
      slot[free_entry] <= insert_slot;
      stage[free_entry] <= insert_stage;
      epoch[free_entry] <= insert_epoch;
      word[free_entry] <= insert_word;
    end
  end

  assign count = BYPASS_COUNT_BITS'($countones(valid));

  // simulation only: the search reserves an entry for every update from its allocation to its write-back, so an
  // insert always finds a free entry; the check waits for the first synchronized reset
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  always @(posedge gclk) if (!rst_n) reset_seen <= 1'b1;

  insert_finds_room: assert property (@(posedge gclk) disable iff (!rst_n || !reset_seen) insert |-> !(&valid));
`endif

  assign busy = |valid;

endmodule
