module operand_crossbar
  import cliffside_pkg::*;
(
  input  logic gclk,
  input  logic rst_n,
  // grants, one cycle after the arbiter's decision
  input  logic [BANKS-1:0] term_valid,
  input  logic [BANKS-1:0][ROW_BITS-1:0] term_row,
  input  logic [BANKS-1:0][TAG_BITS-1:0] term_tag,
  input  logic [TAGS-1:0][SLOT_BITS-1:0] tag_epoch,
  input  logic [TAGS-1:0][47:0] tag_geometry,
  // bank read registers
  input  logic [BANKS-1:0][63:0] geometry_rdata,
  input  logic [BANKS-1:0][31:0] dose_rdata,
  // bypass of new doses
  output logic [LANES-1:0][SLOT_BITS-1:0] lookup_slot,
  output logic [LANES-1:0][1:0] lookup_stage,
  input  logic [LANES-1:0] lookup_hit,
  input  logic [LANES-1:0][11:0] lookup_dose,
  // lane operands
  output logic [LANES-1:0] lane_valid,
  output logic [LANES-1:0][TAG_BITS-1:0] lane_tag,
  output logic [LANES-1:0][47:0] lane_target_geometry,
  output logic [LANES-1:0][63:0] lane_neighbor_geometry,
  output logic [LANES-1:0][11:0] lane_neighbor_dose
);

  // cycles after the grant register: geometry read data in the third, dose read data in the twelfth
  localparam int STAGES = DOSE_OFFSET + 3;
  localparam int GEOMETRY_STAGE = 2;
  localparam int DOSE_STAGE = STAGES - 1;

  // granted banks packed onto the lanes
  logic [LANES-1:0] assign_valid;
  logic [LANES-1:0][BANK_BITS-1:0] assign_bank;

  always_comb begin
    logic [3:0] lane;
    lane = '0;
    assign_valid = '0;
    assign_bank = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (term_valid[bank] && (lane < 4'(LANES))) begin
        assign_valid[lane[2:0]] = 1'b1;
        assign_bank[lane[2:0]] = BANK_BITS'(bank);
        lane = lane + 1'b1;
      end
    end
  end

  logic [STAGES-1:0][LANES-1:0] pipe_valid;
  logic [STAGES-1:0][LANES-1:0][BANK_BITS-1:0] pipe_bank;
  logic [STAGES-1:0][LANES-1:0][ROW_BITS-1:0] pipe_row;
  logic [STAGES-1:0][LANES-1:0][TAG_BITS-1:0] pipe_tag;
  logic [STAGES-1:0][LANES-1:0][1:0] pipe_stage;

  // producer stage of each lane's neighbor, a cycle after the packing
  logic [LANES-1:0][1:0] assign_stage;

  always_comb begin
    for (int index = 0; index < LANES; index++) begin
      logic [SLOT_BITS-1:0] age;
      age = tag_epoch[pipe_tag[0][index]] - {pipe_row[0][index], pipe_bank[0][index]};
      if (age <= SLOT_BITS'(A2)) begin
        assign_stage[index] = 2'd0;
      end else if (age <= SLOT_BITS'(A3)) begin
        assign_stage[index] = 2'd1;
      end else begin
        assign_stage[index] = 2'd2;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[STAGES-2:0], assign_valid};
    end
  end

  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      pipe_bank[0][lane] <= assign_bank[lane];
      pipe_row[0][lane] <= term_row[assign_bank[lane]];
      pipe_tag[0][lane] <= term_tag[assign_bank[lane]];
      pipe_stage[1][lane] <= assign_stage[lane];
    end
    for (int stage = 1; stage < STAGES; stage++) begin
      pipe_bank[stage] <= pipe_bank[stage-1];
      pipe_row[stage] <= pipe_row[stage-1];
      pipe_tag[stage] <= pipe_tag[stage-1];
    end
    for (int stage = 2; stage < STAGES; stage++) begin
      pipe_stage[stage] <= pipe_stage[stage-1];
    end
  end

  // geometry side
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= pipe_valid[GEOMETRY_STAGE];
    end
  end

  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_tag[lane] <= pipe_tag[GEOMETRY_STAGE][lane];
      lane_target_geometry[lane] <= tag_geometry[pipe_tag[GEOMETRY_STAGE][lane]];
      lane_neighbor_geometry[lane] <= geometry_rdata[pipe_bank[GEOMETRY_STAGE][lane]];
    end
  end

  // dose side, through the bypass
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lookup_slot[lane] = {pipe_row[DOSE_STAGE][lane], pipe_bank[DOSE_STAGE][lane]};
      lookup_stage[lane] = pipe_stage[DOSE_STAGE][lane];
    end
  end

  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lookup_hit[lane]) begin
        lane_neighbor_dose[lane] <= lookup_dose[lane];
      end else begin
        lane_neighbor_dose[lane] <= dose_rdata[pipe_bank[DOSE_STAGE][lane]][11:0];
      end
    end
  end

endmodule
