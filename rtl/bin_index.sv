module bin_index
  import cliffside_pkg::*;
(
  input  logic gclk,
  input  logic rst_n,
  // search: one row of each memory a request
  input  logic search_request,
  input  logic [1:0][ROW_BITS-1:0] search_row,
  output logic search_grant,
  output logic search_response_valid,
  output logic [1:0][BIN_COUNT_BITS-1:0] search_count,
  output logic [1:0][BIN_CAPACITY-1:0][SLOT_BITS-1:0] search_slots,
  // ingest: removal of the previous occupant, then purge and insert of the new entry
  input  logic update_request,
  input  logic update_urgent,
  input  logic update_remove,
  input  logic update_remove_column,
  input  logic [ROW_BITS-1:0] update_remove_row,
  input  logic update_insert,
  input  logic update_insert_column,
  input  logic [ROW_BITS-1:0] update_insert_row,
  input  logic [SLOT_BITS-1:0] update_slot,
  input  logic [SLOT_BITS-1:0] update_run_age,
  output logic update_grant,
  output logic update_done,
  output logic update_listed,
  output logic update_overflow
);

  localparam int ROW_WIDTH = 128;

  typedef struct packed {
    logic [BIN_COUNT_BITS-1:0] count;
    logic [ROW_WIDTH-BIN_COUNT_BITS-BIN_CAPACITY*SLOT_BITS-1:0] unused;
    logic [BIN_CAPACITY-1:0][SLOT_BITS-1:0] slots;
  } row_t;

  // update sequence after the grant: phase 0 insert read, 2 removal write, 3 purge, 4 insert write
  logic [4:0] phase;
  logic remove_active;
  logic insert_active;
  logic remove_column;
  logic insert_column;
  logic [ROW_BITS-1:0] remove_row;
  logic [ROW_BITS-1:0] insert_row;
  logic [SLOT_BITS-1:0] slot;
  logic [SLOT_BITS-1:0] run_age;
  logic update_busy;

  assign update_busy = |phase;
  // searches go first while ingest is far enough ahead
  assign update_grant = update_request && !update_busy && (!search_request || update_urgent);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[3:0], update_grant};
    end
  end

  always_ff @(posedge gclk) begin
    if (update_grant) begin
      remove_active <= update_remove;
      insert_active <= update_insert;
      remove_column <= update_remove_column;
      insert_column <= update_insert_column;
      remove_row <= update_remove_row;
      insert_row <= update_insert_row;
      slot <= update_slot;
      run_age <= update_run_age;
    end
  end

  // port use by the update sequence in this cycle
  logic [1:0] update_port;
  logic [1:0] update_write;
  logic [ROW_BITS-1:0] update_port_row [2];
  row_t removed_row;
  row_t inserted_row;

  always_comb begin
    update_port = '0;
    update_write = '0;
    update_port_row[0] = '0;
    update_port_row[1] = '0;
    for (int column = 0; column < 2; column++) begin
      if (update_grant && update_remove && (update_remove_column == 1'(column))) begin
        update_port[column] = 1'b1;
        update_port_row[column] = update_remove_row;
      end
      if (phase[0] && insert_active && (insert_column == 1'(column))) begin
        update_port[column] = 1'b1;
        update_port_row[column] = insert_row;
      end
      if (phase[2] && remove_active && (remove_column == 1'(column))) begin
        update_port[column] = 1'b1;
        update_write[column] = 1'b1;
        update_port_row[column] = remove_row;
      end
      if (phase[4] && insert_active && (insert_column == 1'(column))) begin
        update_port[column] = 1'b1;
        update_write[column] = 1'b1;
        update_port_row[column] = insert_row;
      end
    end
  end

  // every read loads its output register two cycles after its port cycle and is used in the next, so a search
  // may take any cycle in which the update sequence leaves both ports free
  assign search_grant = search_request && !(|update_port);

  // row valid bits
  logic [1:0][255:0] row_valid;
  logic [1:0] search_delay;
  row_t [1:0] read_data;

  for (genvar column = 0; column < 2; column++) begin : g_column
    logic ce;
    logic we;
    logic [ROW_BITS-1:0] addr;
    logic [ROW_WIDTH-1:0] wdata;
    logic [ROW_WIDTH-1:0] macro_rdata;
    logic read_issued;
    logic addressed_valid;

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        ce <= 1'b0;
        we <= 1'b0;
        row_valid[column] <= '0;
      end else begin
        ce <= update_port[column] || search_grant;
        we <= update_write[column];
        if (update_write[column]) begin
          row_valid[column][update_port_row[column]] <= 1'b1;
        end
      end
    end

    always_ff @(posedge gclk) begin
      if (update_port[column]) begin
        addr <= update_port_row[column];
      end else begin
        addr <= search_row[column];
      end
      if (phase[2]) begin
        wdata <= removed_row;
      end else begin
        wdata <= inserted_row;
      end
    end

    sram_256x128 u_bins (
      .clk(gclk),
      .ce(ce),
      .we(we),
      .addr(addr),
      .wdata(wdata),
      .rdata(macro_rdata)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        read_issued <= 1'b0;
        addressed_valid <= 1'b0;
      end else begin
        read_issued <= ce && !we;
        addressed_valid <= row_valid[column][addr];
      end
    end

    // output register; a row never written since reset reads empty
    always_ff @(posedge gclk) begin
      if (read_issued) begin
        read_data[column] <= macro_rdata;
        if (!addressed_valid) begin
          read_data[column].count <= '0;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      search_delay <= '0;
      search_response_valid <= 1'b0;
    end else begin
      search_delay <= {search_delay[0], search_grant};
      search_response_valid <= search_delay[1];
    end
  end

  for (genvar column = 0; column < 2; column++) begin : g_response
    assign search_count[column] = read_data[column].count;
    assign search_slots[column] = read_data[column].slots;
  end

  // removal of the previous occupant, which is the oldest entry a row can hold
  row_t remove_source;
  assign remove_source = read_data[remove_column];

  always_comb begin
    removed_row = remove_source;
    if ((remove_source.count != '0) && (remove_source.slots[0] == slot)) begin
      removed_row.count = remove_source.count - 1'b1;
      for (int position = 0; position < BIN_CAPACITY - 1; position++) begin
        removed_row.slots[position] = remove_source.slots[position + 1];
      end
      removed_row.slots[BIN_CAPACITY-1] = '0;
    end
  end

  row_t removed_hold;

  always_ff @(posedge gclk) begin
    if (phase[2]) begin
      removed_hold <= removed_row;
    end
  end

  // purge of entries older than the run start, then insert; rows are kept in entry order,
  // so the purged slots are always a prefix
  row_t insert_source;
  logic [BIN_CAPACITY-1:0][SLOT_BITS-1:0] insert_age;
  logic [BIN_CAPACITY-1:0] older;

  always_comb begin
    insert_source = read_data[insert_column];
    if (remove_active && (remove_column == insert_column) && (remove_row == insert_row)) begin
      insert_source = removed_hold;
    end
  end

  always_comb begin
    for (int position = 0; position < BIN_CAPACITY; position++) begin
      insert_age[position] = slot - insert_source.slots[position];
      older[position] = (BIN_COUNT_BITS'(position) < insert_source.count) && (insert_age[position] > run_age);
    end
  end

  // the ages are compared a cycle ahead of the compaction and insert
  row_t purge_source;
  logic [BIN_CAPACITY-1:0] purge_older;

  always_ff @(posedge gclk) begin
    if (phase[3]) begin
      purge_source <= insert_source;
      purge_older <= older;
    end
  end

  logic [BIN_COUNT_BITS-1:0] purge_count;
  logic [BIN_COUNT_BITS-1:0] kept_count;
  row_t purged_row;
  logic insert_fits;

  always_comb begin
    purge_count = '0;
    for (int position = BIN_CAPACITY - 1; position >= 0; position--) begin
      if (!purge_older[position]) begin
        purge_count = BIN_COUNT_BITS'(position);
      end
    end
    if (&purge_older) begin
      purge_count = BIN_COUNT_BITS'(BIN_CAPACITY);
    end
    kept_count = purge_source.count - purge_count;
    purged_row = purge_source;
    purged_row.count = kept_count;
    purged_row.slots = purge_source.slots >> (SLOT_BITS * purge_count);
    insert_fits = kept_count < BIN_COUNT_BITS'(BIN_CAPACITY);
    inserted_row = purged_row;
    if (insert_fits) begin
      inserted_row.count = kept_count + 1'b1;
      inserted_row.slots[kept_count] = slot;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      update_done <= 1'b0;
      update_listed <= 1'b0;
      update_overflow <= 1'b0;
    end else begin
      update_done <= phase[4];
      update_listed <= phase[4] && insert_active && insert_fits;
      update_overflow <= phase[4] && insert_active && !insert_fits;
    end
  end

endmodule
