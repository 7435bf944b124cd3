module skid_buffer #(
  parameter int WIDTH = 128
) (
  input  logic clk,
  input  logic rst_n,
  input  logic allow,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic push;
  logic pop;
  logic head_valid_next;
  logic spare_valid_next;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;

  // occupancy
  always_comb begin
    head_valid_next = out_valid;
    spare_valid_next = spare_valid;
    if (pop) begin
      head_valid_next = spare_valid || push;
      spare_valid_next = spare_valid && push;
    end else if (push) begin
      head_valid_next = 1'b1;
      spare_valid_next = out_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      in_ready <= allow && !spare_valid_next;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (pop) begin
      if (spare_valid) begin
        out_data <= spare_data;
      end else begin
        out_data <= in_data;
      end
    end else if (push && !out_valid) begin
      out_data <= in_data;
    end
    if (push && (out_valid && !(pop && !spare_valid))) begin
      spare_data <= in_data;
    end
  end

endmodule
