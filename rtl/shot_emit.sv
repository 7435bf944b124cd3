module shot_emit
  import cliffside_pkg::*;
(
  input  logic gclk,
  input  logic rst_n,
  input  logic emit_prepare,
  // the index runs modulo twice the buffer so that a full buffer is told from an empty one
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0] emit_prepare_index,
  input  logic [76:0] emit_prepare_fields,
  input  logic emit_finish,
  input  logic [3:0] emit_finish_index,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [20:0] emit_finish_fields,
  output logic [3:0] emit_head,
  output logic emitted,
  output logic shot_out_valid,
  input  logic shot_out_ready,
  output logic [127:0] shot_out_data,
  output logic busy
);

  localparam int ENTRIES = EMIT_ENTRIES;

  // finished words, indexed by their place in shot order
  logic [ENTRIES-1:0] full;
  logic [ENTRIES-1:0][63:0] geometry;
  logic [ENTRIES-1:0][11:0] base;
  logic [ENTRIES-1:0] eos;
  logic [ENTRIES-1:0][11:0] dose;
  logic [ENTRIES-1:0][7:0] temperature;
  logic [ENTRIES-1:0] converged;
  logic [2:0] head;
  logic skid_ready;
  logic push;

  assign head = emit_head[2:0];
  assign push = full[head] && skid_ready;
  assign emitted = push;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      full <= '0;
      emit_head <= '0;
    end else begin
      if (push) begin
        full[head] <= 1'b0;
        emit_head <= emit_head + 1'b1;
      end
      if (emit_finish) begin
        full[emit_finish_index[2:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (emit_prepare) begin
      geometry[emit_prepare_index[2:0]] <= emit_prepare_fields[63:0];
      base[emit_prepare_index[2:0]] <= emit_prepare_fields[75:64];
      eos[emit_prepare_index[2:0]] <= emit_prepare_fields[76];
    end
    if (emit_finish) begin
      dose[emit_finish_index[2:0]] <= emit_finish_fields[11:0];
      temperature[emit_finish_index[2:0]] <= emit_finish_fields[19:12];
      converged[emit_finish_index[2:0]] <= emit_finish_fields[20];
    end
  end

  skid_buffer #(
    .WIDTH(128)
  ) u_output_skid (
    .clk(gclk),
    .rst_n(rst_n),
    .allow(1'b1),
    .in_valid(push),
    .in_ready(skid_ready),
    .in_data({30'd0, converged[head], eos[head], temperature[head], base[head], dose[head], geometry[head]}),
    .out_valid(shot_out_valid),
    .out_ready(shot_out_ready),
    .out_data(shot_out_data)
  );

  assign busy = (|full) || shot_out_valid;

endmodule
