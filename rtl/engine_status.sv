module engine_status (
  input  logic gclk,
  input  logic rst_n,
  input  logic ctrl_stop,
  input  logic stripe_open,
  input  logic input_waiting,
  input  logic shot_entered,
  input  logic shot_emitted,
  input  logic [6:0] unit_busy,
  output logic busy,
  output logic engine_idle
);

  logic [11:0] outstanding;
  logic stopped;

  assign stopped = ctrl_stop && !stripe_open;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      outstanding <= '0;
      busy <= 1'b0;
      engine_idle <= 1'b0;
    end else begin
      outstanding <= outstanding + 12'(shot_entered) - 12'(shot_emitted);
      busy <= |unit_busy;
      engine_idle <= stopped && !input_waiting && (outstanding == '0) && !shot_entered;
    end
  end

endmodule
