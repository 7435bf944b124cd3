module kernel_lane
  import cliffside_pkg::*;
(
  input  logic gclk,
  input  logic rst_n,

  // kernel table port, served while the engine is idle
  input  logic table_write,
  input  logic table_read,
  input  logic [7:0] table_index,
  input  logic [31:0] table_wdata,
  output logic table_rvalid,
  output logic [31:0] table_rdata,

  // term geometry
  input  logic term_valid,
  input  logic [TAG_BITS-1:0] term_tag,
  input  logic [47:0] target_geometry,
  input  logic [63:0] neighbor_geometry,

  // neighbor dose, FRONT_LATENCY cycles after the geometry
  input  logic [11:0] neighbor_dose,

  // accumulator read-out
  input  logic [TAG_BITS-1:0] sum_tag,
  output logic [SUM_BITS-1:0] sum,
  input  logic sum_clear
);

  localparam int STAGES = 11;
  localparam int ACCUMULATORS = 2 ** TAG_BITS;
  localparam int LAG_LIMIT = 32;
  localparam int DISTANCE_LIMIT = 16384;

  // geometry fields
  logic [15:0] target_x;
  logic [15:0] target_y;
  logic [15:0] target_time;
  logic [15:0] neighbor_x;
  logic [15:0] neighbor_y;
  logic [7:0] neighbor_width;
  logic [7:0] neighbor_height;
  logic [15:0] neighbor_time;

  assign target_x = target_geometry[15:0];
  assign target_y = target_geometry[31:16];
  assign target_time = target_geometry[47:32];
  assign neighbor_x = neighbor_geometry[15:0];
  assign neighbor_y = neighbor_geometry[31:16];
  assign neighbor_width = neighbor_geometry[39:32];
  assign neighbor_height = neighbor_geometry[47:40];
  assign neighbor_time = neighbor_geometry[63:48];

  // valid and tag along the pipeline
  logic [STAGES:1] stage_valid;
  logic [STAGES:1][TAG_BITS-1:0] stage_tag;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_tag <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], term_valid};
      stage_tag <= {stage_tag[STAGES-1:1], term_tag};
    end
  end

  // offsets and lag
  logic signed [16:0] offset_x;
  logic signed [16:0] offset_y;
  logic [15:0] offset_lag;
  logic [7:0] offset_width;
  logic [7:0] offset_height;

  always_ff @(posedge gclk) begin
    offset_x <= $signed({1'b0, target_x}) - $signed({1'b0, neighbor_x});
    offset_y <= $signed({1'b0, target_y}) - $signed({1'b0, neighbor_y});
    offset_lag <= target_time - neighbor_time;
    offset_width <= neighbor_width;
    offset_height <= neighbor_height;
  end

  // range, squares and area
  logic near_x;
  logic near_y;
  logic [6:0] magnitude_x;
  logic [6:0] magnitude_y;
  logic [13:0] square_x;
  logic [13:0] square_y;
  logic square_near;
  logic [3:0] square_lag;
  logic [15:0] square_area;

  assign near_x = (offset_x > -17'sd128) && (offset_x < 17'sd128);
  assign near_y = (offset_y > -17'sd128) && (offset_y < 17'sd128);
  assign magnitude_x = offset_x[16] ? -offset_x[6:0] : offset_x[6:0];
  assign magnitude_y = offset_y[16] ? -offset_y[6:0] : offset_y[6:0];

  always_ff @(posedge gclk) begin
    square_x <= magnitude_x * magnitude_x;
    square_y <= magnitude_y * magnitude_y;
    square_near <= near_x && near_y && (offset_lag < 16'(LAG_LIMIT));
    square_lag <= offset_lag[4:1];
    square_area <= offset_width * offset_height;
  end

  // distance and table address
  logic [14:0] distance;
  logic lookup_live;
  logic [7:0] lookup_address;
  logic table_access;

  assign distance = square_x + square_y;
  assign lookup_live = stage_valid[2] && square_near && (distance < 15'(DISTANCE_LIMIT));
  assign lookup_address = {square_lag, distance[13:10]};
  assign table_access = table_write || table_read;

  // table macro inputs
  logic memory_enable;
  logic memory_write;
  logic [7:0] memory_address;
  logic [31:0] memory_wdata;
  logic [31:0] memory_rdata;
  logic memory_read_done;
  logic [1:0] table_read_pending;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_read_done <= 1'b0;
      table_read_pending <= '0;
      table_rvalid <= 1'b0;
    end else begin
      memory_enable <= table_access || lookup_live;
      memory_write <= table_write;
      memory_read_done <= memory_enable && !memory_write;
      table_read_pending <= {table_read_pending[0], table_read};
      table_rvalid <= table_read_pending[1];
    end
  end

  always_ff @(posedge gclk) begin
    memory_address <= table_access ? table_index : lookup_address;
    memory_wdata <= table_wdata;
  end

  sram_256x32 u_table (
    .clk(gclk),
    .ce(memory_enable),
    .we(memory_write),
    .addr(memory_address),
    .wdata(memory_wdata),
    .rdata(memory_rdata)
  );

  // term fields through the table read
  logic [2:0] lookup_live_delay;
  logic [2:0][7:0] fraction_delay;
  logic [2:0][15:0] area_delay;

  always_ff @(posedge gclk) begin
    lookup_live_delay <= {lookup_live_delay[1:0], lookup_live};
    fraction_delay <= {fraction_delay[1:0], distance[9:2]};
    area_delay <= {area_delay[1:0], square_area};
  end

  // table output register
  // The macro's read data is undefined unless a read was made in the cycle before, so the word is
  // loaded only then. A zero term makes no read and is forced to zero at the clamp below.
  logic [31:0] kernel_word;

  always_ff @(posedge gclk) begin
    if (memory_read_done) begin
      kernel_word <= memory_rdata;
    end
  end

  assign table_rdata = kernel_word;

  // kernel slope times fraction, one partial product for each fraction digit
  logic signed [19:0] slope_low;
  logic signed [19:0] slope_high;
  logic [15:0] slope_value;
  logic slope_live;
  logic [15:0] slope_area;

  always_ff @(posedge gclk) begin
    slope_low <= $signed(kernel_word[31:16]) * $signed({1'b0, fraction_delay[2][3:0]});
    slope_high <= $signed(kernel_word[31:16]) * $signed({1'b0, fraction_delay[2][7:4]});
    slope_value <= kernel_word[15:0];
    slope_live <= lookup_live_delay[2];
    slope_area <= area_delay[2];
  end

  // kernel value with clamp
  logic signed [25:0] weighted;
  logic signed [25:0] interpolated;
  logic [15:0] kernel;
  logic [15:0] kernel_area;

  assign weighted = $signed({2'b00, slope_value, 8'b0}) + 26'(slope_low) + (26'(slope_high) <<< 4);
  assign interpolated = weighted >>> 8;

  always_ff @(posedge gclk) begin
    if (!slope_live || interpolated < 0) begin
      kernel <= '0;
    end else if (interpolated > 65535) begin
      kernel <= '1;
    end else begin
      kernel <= interpolated[15:0];
    end
    kernel_area <= slope_area;
  end

  // area times kernel, one partial product for each kernel digit
  logic [3:0][19:0] weight_part;

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 4; i++) begin
      weight_part[i] <= kernel_area * kernel[4*i +: 4];
    end
  end

  // coefficient
  logic [31:0] weight;
  logic [15:0] coefficient;

  assign weight = 32'(weight_part[0]) + (32'(weight_part[1]) << 4) + (32'(weight_part[2]) << 8)
    + (32'(weight_part[3]) << 12);

  always_ff @(posedge gclk) begin
    coefficient <= 16'(weight >> 16);
  end

  // coefficient times dose, one partial product for each dose digit
  logic [2:0][19:0] heat_part;

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 3; i++) begin
      heat_part[i] <= coefficient * neighbor_dose[4*i +: 4];
    end
  end

  // term
  logic [27:0] term;

  always_ff @(posedge gclk) begin
    term <= 28'(heat_part[0]) + (28'(heat_part[1]) << 4) + (28'(heat_part[2]) << 8);
  end

  // accumulate
  // A clear and a term of the same tag in one cycle leave the term alone in the accumulator.
  logic [ACCUMULATORS-1:0][SUM_BITS-1:0] accumulator;
  logic [TAG_BITS-1:0] accumulate_tag;
  logic accumulate_cleared;
  logic [SUM_BITS-1:0] accumulate_next;

  assign accumulate_tag = stage_tag[STAGES];
  assign accumulate_cleared = sum_clear && (sum_tag == accumulate_tag);
  assign accumulate_next = accumulate_cleared ? SUM_BITS'(term)
    : accumulator[accumulate_tag] + SUM_BITS'(term);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else begin
      if (sum_clear) begin
        accumulator[sum_tag] <= '0;
      end
      if (stage_valid[STAGES]) begin
        accumulator[accumulate_tag] <= accumulate_next;
      end
    end
  end

  assign sum = accumulator[sum_tag];

  // simulation only: the assertions wait for the first synchronized reset, which a random start state can
  // leave high for the synchronizer's two cycles
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  always @(posedge gclk) if (!rst_n) reset_seen <= 1'b1;

  // the coefficient register is the ninth stage, where the dose arrives
  front_latency: assert property (@(posedge gclk) FRONT_LATENCY == 9);

  table_port_idle: assert property (@(posedge gclk) disable iff (!rst_n || !reset_seen)
    !(table_access && stage_valid[2]));
`endif

endmodule
