module cliffside
  import cliffside_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clk_reg,
  input  logic rst_reg_n,
  input  logic shot_in_valid,
  input  logic [127:0] shot_in_data,
  output logic shot_in_ready,
  output logic shot_out_valid,
  output logic [127:0] shot_out_data,
  input  logic shot_out_ready,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  input  logic scan_en,
  input  logic scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  // scan inputs reach the flops once the chains are stitched after synthesis
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic reg_rst_n;
  logic core_rst_reg_n;

  reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_reg_reset_sync (
    .clk(clk_reg),
    .rst_in_n(rst_reg_n),
    .scan_mode(scan_mode),
    .rst_out_n(reg_rst_n)
  );

  reset_sync u_core_reset_reg_sync (
    .clk(clk_reg),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_reg_n)
  );

  // clocks
  logic gclk;
  logic wake;
  logic busy;
  logic access_pending;
  logic input_waiting;

  assign wake = input_waiting || access_pending;

  clock_control u_clock_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .wake(wake),
    .busy(busy),
    .gclk(gclk)
  );

  // register port and registers
  logic access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic access_done;
  logic [31:0] access_rdata;
  logic ctrl_enable;
  logic ctrl_stop;
  logic [11:0] tolerance;
  logic curve_write;
  logic [3:0] curve_index;
  logic [31:0] curve_wdata;
  logic [31:0] curve_rdata;
  logic kernel_write;
  logic kernel_read;
  logic [7:0] kernel_index;
  logic [31:0] kernel_wdata;
  // verilator lint_off UNUSEDSIGNAL
  // every lane holds the same table, and reads return lane 0's copy
  logic [LANES-1:0] kernel_rvalid;
  logic [LANES-1:0][31:0] kernel_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic engine_idle;
  logic stripe_open;
  logic bin_overflow_set;
  logic shot_accepted;
  logic shot_emitted;
  logic shot_unconverged;
  logic [3:0] terms_granted;
  logic shot_emitted_buffer;

  reg_port u_reg_port (
    .clk_reg(clk_reg),
    .rst_reg_n(reg_rst_n),
    .core_rst_reg_n(core_rst_reg_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst_n(core_rst_n),
    .access_pending(access_pending),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  reg_file u_reg_file (
    .gclk(gclk),
    .rst_n(core_rst_n),
    .access_pending(access_pending),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .ctrl_enable(ctrl_enable),
    .ctrl_stop(ctrl_stop),
    .tolerance(tolerance),
    .curve_write(curve_write),
    .curve_index(curve_index),
    .curve_wdata(curve_wdata),
    .curve_rdata(curve_rdata),
    .kernel_write(kernel_write),
    .kernel_read(kernel_read),
    .kernel_index(kernel_index),
    .kernel_wdata(kernel_wdata),
    .kernel_rvalid(kernel_rvalid[0]),
    .kernel_rdata(kernel_rdata[0]),
    .engine_idle(engine_idle),
    .stripe_open(stripe_open),
    .bin_overflow_set(bin_overflow_set),
    .shot_accepted(shot_accepted),
    .shot_emitted(shot_emitted),
    .shot_unconverged(shot_unconverged),
    .terms_granted(terms_granted)
  );

  // shot input
  logic input_allow;
  logic clock_running;
  logic [127:0] input_word;
  logic input_pop;

  input_control u_input_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .ctrl_enable(ctrl_enable),
    .ctrl_stop(ctrl_stop),
    .shot_in_valid(shot_in_valid),
    .shot_in_ready(shot_in_ready),
    .shot_in_eos(shot_in_data[92]),
    .busy(busy),
    .allow(input_allow),
    .stripe_open(stripe_open),
    .shot_accepted(shot_accepted),
    .clock_running(clock_running)
  );

  skid_buffer #(
    .WIDTH(128)
  ) u_input_skid (
    .clk(clk),
    .rst_n(core_rst_n),
    .allow(input_allow),
    .in_valid(shot_in_valid),
    .in_ready(shot_in_ready),
    .in_data(shot_in_data),
    .out_valid(input_waiting),
    .out_ready(input_pop),
    .out_data(input_word)
  );

  // ingest
  logic [SLOT_BITS-1:0] search_epoch;
  logic search_drained;
  logic removal_request;
  logic [BANK_BITS-1:0] removal_bank;
  logic [ROW_BITS-1:0] removal_row;
  logic removal_grant;
  logic entry_request;
  logic [BANK_BITS-1:0] entry_bank;
  logic [ROW_BITS-1:0] entry_row;
  logic entry_geometry;
  logic [63:0] entry_geometry_data;
  logic [31:0] entry_dose_data;
  logic entry_grant;
  logic access_geometry_valid;
  logic [ACCESS_ID_BITS-1:0] access_geometry_source;
  logic [63:0] access_geometry_data;
  logic access_dose_valid;
  logic [ACCESS_ID_BITS-1:0] access_dose_source;
  // verilator lint_off UNUSEDSIGNAL
  // bits 31:26 of a stored dose word are zero
  logic [31:0] access_dose_data;
  // verilator lint_on UNUSEDSIGNAL
  logic update_request;
  logic update_urgent;
  logic update_remove;
  logic update_remove_column;
  logic [ROW_BITS-1:0] update_remove_row;
  logic update_insert;
  logic update_insert_column;
  logic [ROW_BITS-1:0] update_insert_row;
  logic [SLOT_BITS-1:0] update_slot;
  logic [SLOT_BITS-1:0] update_run_age;
  logic update_grant;
  logic update_done;
  logic update_listed;
  logic record_valid;
  logic [2:0] record_targets;
  logic [SLOT_BITS-1:0] record_run_age;
  logic [6:0] unit_busy;

  shot_ingest u_shot_ingest (
    .gclk(gclk),
    .rst_n(core_rst_n),
    .shot_valid(input_waiting),
    .shot_data(input_word),
    .shot_allowed(clock_running),
    .shot_pop(input_pop),
    .search_epoch(search_epoch),
    .search_drained(search_drained),
    .removal_request(removal_request),
    .removal_bank(removal_bank),
    .removal_row(removal_row),
    .removal_grant(removal_grant),
    .write_request(entry_request),
    .write_bank(entry_bank),
    .write_row(entry_row),
    .write_geometry(entry_geometry),
    .write_geometry_data(entry_geometry_data),
    .write_dose_data(entry_dose_data),
    .write_grant(entry_grant),
    .removal_geometry_valid(access_geometry_valid && (access_geometry_source[1:0] == SOURCE_REMOVAL)),
    .removal_geometry_data(access_geometry_data[31:0]),
    .removal_dose_valid(access_dose_valid && (access_dose_source[1:0] == SOURCE_REMOVAL)),
    .removal_listed(access_dose_data[25]),
    .update_request(update_request),
    .update_urgent(update_urgent),
    .update_remove(update_remove),
    .update_remove_column(update_remove_column),
    .update_remove_row(update_remove_row),
    .update_insert(update_insert),
    .update_insert_column(update_insert_column),
    .update_insert_row(update_insert_row),
    .update_slot(update_slot),
    .update_run_age(update_run_age),
    .update_grant(update_grant),
    .update_done(update_done),
    .update_listed(update_listed),
    .record_valid(record_valid),
    .record_targets(record_targets),
    .record_run_age(record_run_age),
    .busy(unit_busy[0])
  );

  // bin index
  logic bin_request;
  logic [1:0][ROW_BITS-1:0] bin_row;
  logic bin_grant;
  logic bin_response_valid;
  logic [1:0][BIN_COUNT_BITS-1:0] bin_count;
  logic [1:0][BIN_CAPACITY-1:0][SLOT_BITS-1:0] bin_slots;

  bin_index u_bin_index (
    .gclk(gclk),
    .rst_n(core_rst_n),
    .search_request(bin_request),
    .search_row(bin_row),
    .search_grant(bin_grant),
    .search_response_valid(bin_response_valid),
    .search_count(bin_count),
    .search_slots(bin_slots),
    .update_request(update_request),
    .update_urgent(update_urgent),
    .update_remove(update_remove),
    .update_remove_column(update_remove_column),
    .update_remove_row(update_remove_row),
    .update_insert(update_insert),
    .update_insert_column(update_insert_column),
    .update_insert_row(update_insert_row),
    .update_slot(update_slot),
    .update_run_age(update_run_age),
    .update_grant(update_grant),
    .update_done(update_done),
    .update_listed(update_listed),
    .update_overflow(bin_overflow_set)
  );

  // search
  logic tag_available;
  logic [TAG_BITS-1:0] free_tag;
  logic allocate_room;
  logic [EPOCH_BITS-1:0] written_epoch;
  logic allocate;
  logic [1:0] allocate_stage;
  logic [SLOT_BITS-1:0] allocate_epoch;
  logic [SLOT_BITS-1:0] allocate_slot;
  logic target_request;
  logic [BANK_BITS-1:0] target_bank;
  logic [ROW_BITS-1:0] target_row;
  logic [TAG_BITS-1:0] target_update;
  logic target_grant;
  logic ready_valid;
  logic [TAG_BITS-1:0] ready_tag;
  logic [POOL_COUNT_BITS-1:0] pool_free;
  logic insert_valid;
  logic [TAG_BITS-1:0] insert_tag;
  logic [PAIR_SLOTS-1:0] insert_mask;
  logic [PAIR_SLOTS-1:0][SLOT_BITS-1:0] insert_slot;
  logic [PAIR_SLOTS-1:0] insert_dependent;
  logic [PAIR_SLOTS-1:0][TAG_BITS-1:0] insert_producer;
  logic final_valid;
  logic [TAG_BITS-1:0] final_tag;
  logic final_term;
  logic [SLOT_BITS-1:0] final_slot;
  logic final_dependent;
  logic [TAG_BITS-1:0] final_producer;

  neighbor_search u_neighbor_search (
    .gclk(gclk),
    .rst_n(core_rst_n),
    .record_valid(record_valid),
    .record_targets(record_targets),
    .record_run_age(record_run_age),
    .search_epoch(search_epoch),
    .search_drained(search_drained),
    .tag_available(tag_available),
    .free_tag(free_tag),
    .allocate_room(allocate_room),
    .written_epoch(written_epoch),
    .allocate(allocate),
    .allocate_stage(allocate_stage),
    .allocate_epoch(allocate_epoch),
    .allocate_slot(allocate_slot),
    .target_request(target_request),
    .target_bank(target_bank),
    .target_row(target_row),
    .target_update(target_update),
    .target_grant(target_grant),
    .target_geometry_valid(access_geometry_valid && (access_geometry_source[1:0] == SOURCE_TARGET)),
    .target_geometry_data(access_geometry_data[31:0]),
    .bin_request(bin_request),
    .bin_row(bin_row),
    .bin_grant(bin_grant),
    .bin_response_valid(bin_response_valid),
    .bin_count(bin_count),
    .bin_slots(bin_slots),
    .ready_valid(ready_valid),
    .ready_tag(ready_tag),
    .pool_free(pool_free),
    .insert_valid(insert_valid),
    .insert_tag(insert_tag),
    .insert_mask(insert_mask),
    .insert_slot(insert_slot),
    .insert_dependent(insert_dependent),
    .insert_producer(insert_producer),
    .final_valid(final_valid),
    .final_tag(final_tag),
    .final_term(final_term),
    .final_slot(final_slot),
    .final_dependent(final_dependent),
    .final_producer(final_producer),
    .busy(unit_busy[1])
  );

  // arbiter
  logic write_back_request;
  logic [BANK_BITS-1:0] write_back_bank;
  logic [ROW_BITS-1:0] write_back_row;
  logic [31:0] write_back_data;
  logic write_back_grant;
  logic [BANKS-1:0] term_valid;
  logic [BANKS-1:0][ROW_BITS-1:0] term_row;
  logic [BANKS-1:0][TAG_BITS-1:0] term_tag;
  logic access_valid;
  logic [ACCESS_ID_BITS-1:0] access_source;
  logic [BANK_BITS-1:0] access_bank;
  logic [ROW_BITS-1:0] access_row;
  logic access_geometry_read;
  logic access_geometry_write;
  logic access_dose_read;
  logic access_dose_write;
  logic [63:0] access_geometry_wdata;
  logic [31:0] access_dose_wdata;
  logic final_grant_valid;
  logic [TAG_BITS-1:0] final_grant_tag;

  bank_arbiter u_bank_arbiter (
    .gclk(gclk),
    .rst_n(core_rst_n),
    .insert_valid(insert_valid),
    .insert_tag(insert_tag),
    .insert_mask(insert_mask),
    .insert_slot(insert_slot),
    .insert_dependent(insert_dependent),
    .insert_producer(insert_producer),
    .pool_free(pool_free),
    .final_valid(final_valid),
    .final_tag(final_tag),
    .final_term(final_term),
    .final_slot(final_slot),
    .final_dependent(final_dependent),
    .final_producer(final_producer),
    .ready_valid(ready_valid),
    .ready_tag(ready_tag),
    .target_request(target_request),
    .target_bank(target_bank),
    .target_row(target_row),
    .target_tag(target_update),
    .target_grant(target_grant),
    .removal_request(removal_request),
    .removal_bank(removal_bank),
    .removal_row(removal_row),
    .removal_grant(removal_grant),
    .entry_request(entry_request),
    .entry_bank(entry_bank),
    .entry_row(entry_row),
    .entry_geometry(entry_geometry),
    .entry_geometry_data(entry_geometry_data),
    .entry_dose_data(entry_dose_data),
    .entry_grant(entry_grant),
    .write_back_request(write_back_request),
    .write_back_bank(write_back_bank),
    .write_back_row(write_back_row),
    .write_back_data(write_back_data),
    .write_back_grant(write_back_grant),
    .term_valid(term_valid),
    .term_row(term_row),
    .term_tag(term_tag),
    .access_valid(access_valid),
    .access_source(access_source),
    .access_bank(access_bank),
    .access_row(access_row),
    .access_geometry_read(access_geometry_read),
    .access_geometry_write(access_geometry_write),
    .access_dose_read(access_dose_read),
    .access_dose_write(access_dose_write),
    .access_geometry_wdata(access_geometry_wdata),
    .access_dose_wdata(access_dose_wdata),
    .final_grant_valid(final_grant_valid),
    .final_grant_tag(final_grant_tag),
    .terms_granted(terms_granted),
    .busy(unit_busy[2])
  );

  // window store
  logic [BANKS-1:0][63:0] geometry_rdata;
  logic [BANKS-1:0][31:0] dose_rdata;

  window_store u_window_store (
    .gclk(gclk),
    .rst_n(core_rst_n),
    .term_valid(term_valid),
    .term_row(term_row),
    .access_valid(access_valid),
    .access_source(access_source),
    .access_bank(access_bank),
    .access_row(access_row),
    .access_geometry_read(access_geometry_read),
    .access_geometry_write(access_geometry_write),
    .access_dose_read(access_dose_read),
    .access_dose_write(access_dose_write),
    .access_geometry_wdata(access_geometry_wdata),
    .access_dose_wdata(access_dose_wdata),
    .geometry_rdata(geometry_rdata),
    .dose_rdata(dose_rdata),
    .access_geometry_valid(access_geometry_valid),
    .access_geometry_source(access_geometry_source),
    .access_geometry_data(access_geometry_data),
    .access_dose_valid(access_dose_valid),
    .access_dose_source(access_dose_source),
    .access_dose_data(access_dose_data)
  );

  // updates in flight
  logic sum_valid;
  logic [TAG_BITS-1:0] sum_tag;
  logic [11:0] sum_base;
  logic [11:0] sum_old;
  logic result_valid;
  logic [TAG_BITS-1:0] result_tag;
  logic [11:0] result_dose;
  logic [7:0] result_temperature;
  logic result_converged;
  logic bypass_insert;
  logic [SLOT_BITS-1:0] bypass_slot;
  logic [1:0] bypass_stage;
  logic [EPOCH_BITS-1:0] bypass_epoch;
  logic [DOSE_WORD_BITS-1:0] bypass_word;
  logic [BYPASS_COUNT_BITS-1:0] bypass_count;
  logic emit_prepare;
  logic [3:0] emit_prepare_index;
  logic [76:0] emit_prepare_fields;
  logic emit_finish;
  logic [3:0] emit_finish_index;
  logic [20:0] emit_finish_fields;
  logic [3:0] emit_head;
  logic [TAGS-1:0][SLOT_BITS-1:0] tag_epoch;
  logic [TAGS-1:0][47:0] tag_geometry;

  update_tracker u_update_tracker (
    .gclk(gclk),
    .rst_n(core_rst_n),
    .search_epoch(search_epoch[EPOCH_BITS-1:0]),
    .allocate(allocate),
    .allocate_stage(allocate_stage),
    .allocate_epoch(allocate_epoch),
    .allocate_slot(allocate_slot),
    .tag_available(tag_available),
    .free_tag(free_tag),
    .allocate_room(allocate_room),
    .written_epoch(written_epoch),
    .target_geometry_valid(access_geometry_valid && (access_geometry_source[1:0] == SOURCE_TARGET)),
    .target_geometry_tag(access_geometry_source[ACCESS_ID_BITS-1:2]),
    .target_geometry_data(access_geometry_data),
    .target_dose_valid(access_dose_valid && (access_dose_source[1:0] == SOURCE_TARGET)),
    .target_dose_tag(access_dose_source[ACCESS_ID_BITS-1:2]),
    .target_dose_data(access_dose_data[DOSE_WORD_BITS-1:0]),
    .final_grant_valid(final_grant_valid),
    .final_grant_tag(final_grant_tag),
    .ready_valid(ready_valid),
    .ready_tag(ready_tag),
    .sum_valid(sum_valid),
    .sum_tag(sum_tag),
    .sum_base(sum_base),
    .sum_old(sum_old),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_dose(result_dose),
    .result_temperature(result_temperature),
    .result_converged(result_converged),
    .bypass_insert(bypass_insert),
    .bypass_slot(bypass_slot),
    .bypass_stage(bypass_stage),
    .bypass_epoch(bypass_epoch),
    .bypass_word(bypass_word),
    .bypass_count(bypass_count),
    .emit_prepare(emit_prepare),
    .emit_prepare_index(emit_prepare_index),
    .emit_prepare_fields(emit_prepare_fields),
    .emit_finish(emit_finish),
    .emit_finish_index(emit_finish_index),
    .emit_finish_fields(emit_finish_fields),
    .emit_head(emit_head),
    .tag_epoch(tag_epoch),
    .tag_geometry(tag_geometry),
    .busy(unit_busy[3])
  );

  // bypass of new doses
  logic [LANES-1:0][SLOT_BITS-1:0] lookup_slot;
  logic [LANES-1:0][1:0] lookup_stage;
  logic [LANES-1:0] lookup_hit;
  logic [LANES-1:0][11:0] lookup_dose;

  dose_bypass u_dose_bypass (
    .gclk(gclk),
    .rst_n(core_rst_n),
    .insert(bypass_insert),
    .insert_slot(bypass_slot),
    .insert_stage(bypass_stage),
    .insert_epoch(bypass_epoch),
    .insert_word(bypass_word),
    .lookup_slot(lookup_slot),
    .lookup_stage(lookup_stage),
    .lookup_hit(lookup_hit),
    .lookup_dose(lookup_dose),
    .written_epoch(written_epoch),
    .write_back_request(write_back_request),
    .write_back_bank(write_back_bank),
    .write_back_row(write_back_row),
    .write_back_data(write_back_data),
    .write_back_grant(write_back_grant),
    .count(bypass_count),
    .busy(unit_busy[4])
  );

  // crossbar and lanes
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0][TAG_BITS-1:0] lane_tag;
  logic [LANES-1:0][47:0] lane_target_geometry;
  logic [LANES-1:0][63:0] lane_neighbor_geometry;
  logic [LANES-1:0][11:0] lane_neighbor_dose;
  logic [LANES*SUM_BITS-1:0] lane_sums;

  operand_crossbar u_operand_crossbar (
    .gclk(gclk),
    .rst_n(core_rst_n),
    .term_valid(term_valid),
    .term_row(term_row),
    .term_tag(term_tag),
    .tag_epoch(tag_epoch),
    .tag_geometry(tag_geometry),
    .geometry_rdata(geometry_rdata),
    .dose_rdata(dose_rdata),
    .lookup_slot(lookup_slot),
    .lookup_stage(lookup_stage),
    .lookup_hit(lookup_hit),
    .lookup_dose(lookup_dose),
    .lane_valid(lane_valid),
    .lane_tag(lane_tag),
    .lane_target_geometry(lane_target_geometry),
    .lane_neighbor_geometry(lane_neighbor_geometry),
    .lane_neighbor_dose(lane_neighbor_dose)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    kernel_lane u_kernel_lane (
      .gclk(gclk),
      .rst_n(core_rst_n),
      .table_write(kernel_write),
      .table_read(kernel_read),
      .table_index(kernel_index),
      .table_wdata(kernel_wdata),
      .table_rvalid(kernel_rvalid[lane]),
      .table_rdata(kernel_rdata[lane]),
      .term_valid(lane_valid[lane]),
      .term_tag(lane_tag[lane]),
      .target_geometry(lane_target_geometry[lane]),
      .neighbor_geometry(lane_neighbor_geometry[lane]),
      .neighbor_dose(lane_neighbor_dose[lane]),
      .sum_tag(sum_tag),
      .sum(lane_sums[lane*SUM_BITS +: SUM_BITS]),
      .sum_clear(sum_valid)
    );
  end

  dose_update u_dose_update (
    .gclk(gclk),
    .rst_n(core_rst_n),
    .tolerance(tolerance),
    .curve_write(curve_write),
    .curve_index(curve_index),
    .curve_wdata(curve_wdata),
    .curve_rdata(curve_rdata),
    .in_valid(sum_valid),
    .in_tag(sum_tag),
    .in_sums(lane_sums),
    .in_base(sum_base),
    .in_old(sum_old),
    .out_valid(result_valid),
    .out_tag(result_tag),
    .out_dose(result_dose),
    .out_temperature(result_temperature),
    .out_converged(result_converged),
    .busy(unit_busy[6])
  );

  // output
  shot_emit u_shot_emit (
    .gclk(gclk),
    .rst_n(core_rst_n),
    .emit_prepare(emit_prepare),
    .emit_prepare_index(emit_prepare_index),
    .emit_prepare_fields(emit_prepare_fields),
    .emit_finish(emit_finish),
    .emit_finish_index(emit_finish_index),
    .emit_finish_fields(emit_finish_fields),
    .emit_head(emit_head),
    .emitted(shot_emitted_buffer),
    .shot_out_valid(shot_out_valid),
    .shot_out_ready(shot_out_ready),
    .shot_out_data(shot_out_data),
    .busy(unit_busy[5])
  );

  // the counters take the output transfer a cycle late, so that the port's input delay ends at a register
  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      shot_emitted <= 1'b0;
      shot_unconverged <= 1'b0;
    end else begin
      shot_emitted <= shot_out_valid && shot_out_ready;
      shot_unconverged <= shot_out_valid && shot_out_ready && !shot_out_data[97];
    end
  end

  // status and clock enable
  engine_status u_engine_status (
    .gclk(gclk),
    .rst_n(core_rst_n),
    .ctrl_stop(ctrl_stop),
    .stripe_open(stripe_open),
    .input_waiting(input_waiting),
    .shot_entered(input_pop),
    .shot_emitted(shot_emitted_buffer),
    .unit_busy(unit_busy),
    .busy(busy),
    .engine_idle(engine_idle)
  );

endmodule
