module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic capture;
  logic released;

  // asserted without a clock, the one asynchronous reset in the design
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      capture <= 1'b0;
      released <= 1'b0;
    end else begin
      capture <= 1'b1;
      released <= capture;
    end
  end

  assign rst_out_n = scan_mode ? rst_in_n : released;

endmodule
