module clock_control (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic wake,
  input  logic busy,
  output logic gclk
);

  localparam int HOLD_CYCLES = 4;

  logic [2:0] hold_count;
  logic enable;

  // the gate stays open through reset, so that every gated flop sees reset edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 3'(HOLD_CYCLES);
      enable <= 1'b1;
    end else if (wake || busy) begin
      hold_count <= 3'(HOLD_CYCLES);
      enable <= 1'b1;
    end else begin
      if (hold_count != 3'd0) begin
        hold_count <= hold_count - 3'd1;
      end
      enable <= hold_count != 3'd0;
    end
  end

  // the reset also opens the gate directly, so that a gate whose enable register powers up at 0 passes the
  // same reset edge as the ungated flops
  clock_gate u_root_gate (
    .clk(clk),
    .enable(enable || !rst_n),
    .test_enable(scan_en),
    .gclk(gclk)
  );

endmodule
