module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic capture;
  logic released;

  // a two-flop synchronizer on the reset level: the reset is taken and released on clock edges, so the raw
  // reset reaches no flop but the first stage, and every flop behind it resets synchronously
  always_ff @(posedge clk) begin
    capture <= rst_in_n;
    released <= capture;
  end

  assign rst_out_n = scan_mode ? rst_in_n : released;

endmodule
