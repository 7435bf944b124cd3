module input_control (
  input  logic clk,
  input  logic rst_n,
  input  logic ctrl_enable,
  input  logic ctrl_stop,
  input  logic shot_in_valid,
  input  logic shot_in_ready,
  input  logic shot_in_eos,
  input  logic busy,
  output logic allow,
  output logic stripe_open,
  output logic shot_accepted,
  output logic clock_running
);

  logic transfer;
  logic stripe_open_next;
  logic [1:0] accepted_delay;

  assign transfer = shot_in_valid && shot_in_ready;
  assign stripe_open_next = transfer ? !shot_in_eos : stripe_open;
  // stop takes effect once no stripe is open, so the eos shot of an open stripe is still taken
  assign allow = ctrl_enable && (!ctrl_stop || stripe_open_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripe_open <= 1'b0;
      accepted_delay <= '0;
      clock_running <= 1'b0;
    end else begin
      stripe_open <= stripe_open_next;
      accepted_delay <= {accepted_delay[0], transfer};
      clock_running <= busy;
    end
  end

  // the counter runs on the gated clock, which is open two cycles after a transfer
  assign shot_accepted = accepted_delay[1];

endmodule
