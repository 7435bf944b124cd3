module update_tracker
  import cliffside_pkg::*;
(
  input  logic gclk,
  input  logic rst_n,
  // allocation by the search
  input  logic [EPOCH_BITS-1:0] search_epoch,
  input  logic allocate,
  input  logic [1:0] allocate_stage,
  input  logic [SLOT_BITS-1:0] allocate_epoch,
  input  logic [SLOT_BITS-1:0] allocate_slot,
  output logic tag_available,
  output logic [TAG_BITS-1:0] free_tag,
  output logic allocate_room,
  output logic [EPOCH_BITS-1:0] written_epoch,
  // target reads
  input  logic target_geometry_valid,
  input  logic [TAG_BITS-1:0] target_geometry_tag,
  input  logic [63:0] target_geometry_data,
  input  logic target_dose_valid,
  input  logic [TAG_BITS-1:0] target_dose_tag,
  input  logic [DOSE_WORD_BITS-1:0] target_dose_data,
  // last term granted, one cycle after the grant
  input  logic final_grant_valid,
  input  logic [TAG_BITS-1:0] final_grant_tag,
  // dependents may be granted from the cycle after this event
  output logic ready_valid,
  output logic [TAG_BITS-1:0] ready_tag,
  // lane sums to the dose update
  output logic sum_valid,
  output logic [TAG_BITS-1:0] sum_tag,
  output logic [11:0] sum_base,
  output logic [11:0] sum_old,
  // new dose
  input  logic result_valid,
  input  logic [TAG_BITS-1:0] result_tag,
  input  logic [11:0] result_dose,
  input  logic [7:0] result_temperature,
  input  logic result_converged,
  output logic bypass_insert,
  output logic [SLOT_BITS-1:0] bypass_slot,
  output logic [1:0] bypass_stage,
  output logic [EPOCH_BITS-1:0] bypass_epoch,
  output logic [DOSE_WORD_BITS-1:0] bypass_word,
  input  logic [BYPASS_COUNT_BITS-1:0] bypass_count,
  // finished shots: fields of the target at the sum read, results six cycles later
  output logic emit_prepare,
  output logic [3:0] emit_prepare_index,
  output logic [76:0] emit_prepare_fields,
  output logic emit_finish,
  output logic [3:0] emit_finish_index,
  output logic [20:0] emit_finish_fields,
  input  logic [3:0] emit_head,
  // update state seen by the crossbar
  output logic [TAGS-1:0][SLOT_BITS-1:0] tag_epoch,
  output logic [TAGS-1:0][47:0] tag_geometry,
  output logic busy
);

  localparam int READY_STAGE = DEPENDENT_DISTANCE - 2;
  localparam int DONE_STAGE = DEPENDENT_DISTANCE + 2;
  localparam int SUM_STAGE = DOSE_OFFSET + FRONT_LATENCY - 2;
  localparam int UPDATE_LATENCY = 6;

  logic [TAGS-1:0] in_use;
  logic [TAGS-1:0] active;
  logic [TAGS-1:0][1:0] tag_stage;
  logic [TAGS-1:0][SLOT_BITS-1:0] tag_slot;
  logic [TAGS-1:0][3:0] tag_emit;
  logic [TAGS-1:0][63:0] target_geometry;
  logic [TAGS-1:0][DOSE_WORD_BITS-1:0] target_word;
  logic [3:0] emit_next;

  // free tags
  always_comb begin
    tag_available = 1'b0;
    free_tag = '0;
    for (int tag = TAGS - 1; tag >= 0; tag--) begin
      if (!in_use[tag]) begin
        tag_available = 1'b1;
        free_tag = TAG_BITS'(tag);
      end
    end
  end

  // a new update reserves a bypass entry and, at the third update, an output slot; the entry stays reserved
  // from the allocation, through the tag and then the dose update, which frees the tag at the sum read and
  // inserts the new dose UPDATE_LATENCY cycles later, to the write-back
  logic [BYPASS_COUNT_BITS:0] used_count;
  logic [UPDATE_LATENCY-1:0] result_pending;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      result_pending <= '0;
    end else begin
      result_pending <= {result_pending[UPDATE_LATENCY-2:0], sum_valid};
    end
  end

  assign used_count = (BYPASS_COUNT_BITS + 1)'(bypass_count) + (BYPASS_COUNT_BITS + 1)'($countones(in_use))
                      + (BYPASS_COUNT_BITS + 1)'($countones(result_pending));

  assign allocate_room = (used_count < (BYPASS_COUNT_BITS + 1)'(BYPASS_ENTRIES)) && ((emit_next - emit_head) < 4'(EMIT_ENTRIES));

  // final grant schedule
  logic [SUM_STAGE:1] stage_valid;
  logic [SUM_STAGE:1][TAG_BITS-1:0] stage_tag;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[SUM_STAGE-1:1], final_grant_valid};
    end
  end

  always_ff @(posedge gclk) begin
    stage_tag <= {stage_tag[SUM_STAGE-1:1], final_grant_tag};
  end

  assign ready_valid = stage_valid[READY_STAGE];
  assign ready_tag = stage_tag[READY_STAGE];
  assign sum_valid = stage_valid[SUM_STAGE];
  assign sum_tag = stage_tag[SUM_STAGE];
  assign sum_base = target_word[sum_tag][23:12];
  assign sum_old = target_word[sum_tag][11:0];

  // tag state
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      in_use <= '0;
      active <= '0;
      emit_next <= '0;
    end else begin
      if (stage_valid[DONE_STAGE]) begin
        active[stage_tag[DONE_STAGE]] <= 1'b0;
      end
      // the lanes clear the accumulators at the sum read, and what the result needs travels beside the dose update
      if (sum_valid) begin
        in_use[sum_tag] <= 1'b0;
      end
      if (allocate) begin
        in_use[free_tag] <= 1'b1;
        active[free_tag] <= 1'b1;
        if (allocate_stage == 2'd2) begin
          emit_next <= emit_next + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (allocate) begin
      tag_stage[free_tag] <= allocate_stage;
      tag_slot[free_tag] <= allocate_slot;
      tag_epoch[free_tag] <= allocate_epoch;
      tag_emit[free_tag] <= emit_next;
    end
    if (target_geometry_valid) begin
      target_geometry[target_geometry_tag] <= target_geometry_data;
    end
    if (target_dose_valid) begin
      target_word[target_dose_tag] <= target_dose_data;
    end
  end

  for (genvar tag = 0; tag < TAGS; tag++) begin : g_geometry
    assign tag_geometry[tag] = {target_geometry[tag][63:48], target_geometry[tag][31:0]};
  end

  // oldest epoch with an update whose terms may still read a dose
  logic [EPOCH_BITS-1:0] oldest_age;
  logic [TAGS-1:0][EPOCH_BITS-1:0] age_node;

  // largest age by a balanced tree
  always_comb begin
    for (int tag = 0; tag < TAGS; tag++) begin
      age_node[tag] = active[tag] ? search_epoch - EPOCH_BITS'(tag_epoch[tag]) : '0;
    end
    for (int width = 1; width < TAGS; width = width * 2) begin
      for (int tag = 0; tag + width < TAGS; tag = tag + 2 * width) begin
        if (age_node[tag + width] > age_node[tag]) begin
          age_node[tag] = age_node[tag + width];
        end
      end
    end
    oldest_age = age_node[0];
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      written_epoch <= '1;
    end else begin
      written_epoch <= search_epoch - oldest_age - 1'b1;
    end
  end

  // what the result needs, beside the dose update
  logic [UPDATE_LATENCY-1:0][SLOT_BITS-1:0] result_slot;
  logic [UPDATE_LATENCY-1:0][1:0] result_stage;
  logic [UPDATE_LATENCY-1:0][EPOCH_BITS-1:0] result_epoch;
  logic [UPDATE_LATENCY-1:0][13:0] result_fields;
  logic [UPDATE_LATENCY-1:0][3:0] result_emit;
  logic [UPDATE_LATENCY-1:0][TAG_BITS-1:0] result_owner;

  always_ff @(posedge gclk) begin
    result_slot <= {result_slot[UPDATE_LATENCY-2:0], tag_slot[sum_tag]};
    result_stage <= {result_stage[UPDATE_LATENCY-2:0], tag_stage[sum_tag]};
    result_epoch <= {result_epoch[UPDATE_LATENCY-2:0], EPOCH_BITS'(tag_epoch[sum_tag])};
    result_fields <= {result_fields[UPDATE_LATENCY-2:0], target_word[sum_tag][25:12]};
    result_emit <= {result_emit[UPDATE_LATENCY-2:0], tag_emit[sum_tag]};
    result_owner <= {result_owner[UPDATE_LATENCY-2:0], sum_tag};
  end

  // dose loop: from the last term's dose read at the memory to the new dose at the bypass
  localparam int LOOP_START = DOSE_OFFSET + 1;

  // simulation only: the assertions wait for the first synchronized reset, which a random start state can
  // leave high for the synchronizer's two cycles
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  always @(posedge gclk) if (!rst_n) reset_seen <= 1'b1;

  // verilator lint_off TICKCOUNT
  dose_loop_closes: assert property (@(posedge gclk) disable iff (!rst_n || !reset_seen)
    $past(stage_valid[LOOP_START], DOSE_LOOP) |->
      (bypass_insert && (result_owner[UPDATE_LATENCY-1] == $past(stage_tag[LOOP_START], DOSE_LOOP))));

  dose_loop_bounded: assert property (@(posedge gclk) disable iff (!rst_n || !reset_seen)
    bypass_insert |-> ($past(stage_valid[LOOP_START], DOSE_LOOP) && (result_tag == result_owner[UPDATE_LATENCY-1])));
  // verilator lint_on TICKCOUNT
`endif

  assign bypass_insert = result_valid;
  assign bypass_slot = result_slot[UPDATE_LATENCY-1];
  assign bypass_stage = result_stage[UPDATE_LATENCY-1];
  assign bypass_epoch = result_epoch[UPDATE_LATENCY-1];
  assign bypass_word = {result_fields[UPDATE_LATENCY-1], result_dose};

  // output word: x, y, w, h and time from the geometry, then dose, base, temperature, eos, converged
  assign emit_prepare = sum_valid && (tag_stage[sum_tag] == 2'd2);
  assign emit_prepare_index = tag_emit[sum_tag];
  assign emit_prepare_fields = {target_word[sum_tag][24:12], target_geometry[sum_tag]};
  assign emit_finish = result_valid && (result_stage[UPDATE_LATENCY-1] == 2'd2);
  assign emit_finish_index = result_emit[UPDATE_LATENCY-1];
  assign emit_finish_fields = {result_converged, result_temperature, result_dose};

  assign busy = |in_use;

endmodule
