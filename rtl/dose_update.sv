module dose_update
  import cliffside_pkg::*;
(
  input  logic gclk,
  input  logic rst_n,
  input  logic [11:0] tolerance,

  // sensitivity curve
  input  logic curve_write,
  input  logic [3:0] curve_index,
  input  logic [31:0] curve_wdata,
  output logic [31:0] curve_rdata,

  // lane sums of one update
  input  logic in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [LANES*SUM_BITS-1:0] in_sums,
  input  logic [11:0] in_base,
  input  logic [11:0] in_old,

  // result
  output logic out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic [11:0] out_dose,
  output logic [7:0] out_temperature,
  output logic out_converged,
  output logic busy
);

  localparam int STAGES = 5;
  localparam int TOTAL_BITS = SUM_BITS + $clog2(LANES);

  // curve
  logic [15:0][31:0] curve;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      curve <= '0;
    end else if (curve_write) begin
      curve[curve_index] <= curve_wdata;
    end
  end

  assign curve_rdata = curve[curve_index];

  // valid and tag along the pipeline
  logic [STAGES:1] stage_valid;
  logic [STAGES:1][TAG_BITS-1:0] stage_tag;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_tag <= '0;
      out_valid <= 1'b0;
      out_tag <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], in_valid};
      stage_tag <= {stage_tag[STAGES-1:1], in_tag};
      out_valid <= stage_valid[STAGES];
      out_tag <= stage_tag[STAGES];
    end
  end

  // the tracker frees a tag when its sums are read, so the pipeline keeps the gate open on its own
  assign busy = (|stage_valid) || out_valid;

  // input registers
  logic [LANES-1:0][SUM_BITS-1:0] lane_sum;
  logic [3:0][11:0] base_delay;
  logic [3:0][11:0] old_delay;

  always_ff @(posedge gclk) begin
    lane_sum <= in_sums;
    base_delay <= {base_delay[2:0], in_base};
    old_delay <= {old_delay[2:0], in_old};
  end

  // reduction
  logic [TOTAL_BITS-1:0] total;
  logic [TOTAL_BITS-17:0] heat;

  always_comb begin
    total = '0;
    for (int l = 0; l < LANES; l++) begin
      total = total + TOTAL_BITS'(lane_sum[l]);
    end
  end

  always_ff @(posedge gclk) begin
    heat <= total[TOTAL_BITS-1:16];
  end

  // saturation, curve segment and slope times fraction
  logic [11:0] level;
  logic [31:0] segment_word;
  logic signed [19:0] slope_low;
  logic signed [19:0] slope_high;
  logic [15:0] curve_value;
  logic [2:0][7:0] temperature_delay;

  assign level = (heat[TOTAL_BITS-17:12] != '0) ? '1 : heat[11:0];
  assign segment_word = curve[level[11:8]];

  always_ff @(posedge gclk) begin
    slope_low <= $signed(segment_word[31:16]) * $signed({1'b0, level[3:0]});
    slope_high <= $signed(segment_word[31:16]) * $signed({1'b0, level[7:4]});
    curve_value <= segment_word[15:0];
    temperature_delay <= {temperature_delay[1:0], level[11:4]};
  end

  // sensitivity with clamp
  logic signed [25:0] weighted;
  logic signed [25:0] interpolated;
  logic [15:0] sensitivity;

  assign weighted = $signed({2'b00, curve_value, 8'b0}) + 26'(slope_low) + (26'(slope_high) <<< 4);
  assign interpolated = weighted >>> 8;

  always_ff @(posedge gclk) begin
    if (interpolated < 0) begin
      sensitivity <= '0;
    end else if (interpolated > 65535) begin
      sensitivity <= '1;
    end else begin
      sensitivity <= interpolated[15:0];
    end
  end

  // sensitivity times base, one partial product for each base digit, and convergence bounds
  logic [2:0][19:0] scaled_part;
  logic [12:0] upper_bound;
  logic [11:0] lower_bound;

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 3; i++) begin
      scaled_part[i] <= sensitivity * base_delay[3][4*i +: 4];
    end
    upper_bound <= old_delay[3] + tolerance;
    lower_bound <= (old_delay[3] > tolerance) ? old_delay[3] - tolerance : '0;
  end

  // new dose and convergence
  logic [27:0] scaled;
  logic [12:0] quotient;
  logic [11:0] new_dose;

  assign scaled = 28'(scaled_part[0]) + (28'(scaled_part[1]) << 4) + (28'(scaled_part[2]) << 8);
  assign quotient = 13'(scaled >> 15);
  assign new_dose = (quotient > 4095) ? '1 : quotient[11:0];

  always_ff @(posedge gclk) begin
    out_dose <= new_dose;
    out_converged <= (new_dose >= lower_bound) && (13'(new_dose) <= upper_bound);
    out_temperature <= temperature_delay[2];
  end

endmodule
