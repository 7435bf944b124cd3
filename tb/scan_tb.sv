`timescale 1ns/1ps

module scan_tb;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 64;

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic shot_in_ready;
  logic shot_out_valid;
  logic [127:0] shot_out_data;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // both clocks come from the shift clock, and the resets are held inactive
  cliffside dut (
    .clk(clock),
    .rst_n(1'b1),
    .clk_reg(clock),
    .rst_reg_n(1'b1),
    .shot_in_valid(1'b0),
    .shot_in_data(128'd0),
    .shot_in_ready(shot_in_ready),
    .shot_out_valid(shot_out_valid),
    .shot_out_data(shot_out_data),
    .shot_out_ready(1'b1),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(SHIFT_PERIOD / 2) clock = ~clock;

  // chains
  // one line a chain: scan_in bit, scan_out bit, length, and 1 where the chain inverts
  int chains;
  int in_bit [CHAINS];
  int out_bit [CHAINS];
  int length [CHAINS];
  bit inverting [CHAINS];
  int longest;

  task automatic read_chains();
    string path;
    int file;
    int fields;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan: no +chains=FILE");
      $display("BENCH FAIL");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan: cannot read %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    chains = 0;
    longest = 0;
    while (chains < CHAINS) begin
      fields = $fscanf(file, "%d %d %d %d\n", in_bit[chains], out_bit[chains], length[chains], inverting[chains]);
      if (fields != 4) break;
      if (length[chains] > longest) longest = length[chains];
      chains++;
    end
    $fclose(file);
  endtask

  // shift
  // bit c enters at rising edge c and, after a chain of length L, is seen at scan_out between edges c + L - 1 and c + L
  logic pattern [CHAINS][];
  logic seen [CHAINS][];
  int seed = 1;

  initial begin
    int cycles;
    int failing;
    read_chains();
    if (chains == 0) begin
      $display("scan: no chain read");
      $display("BENCH FAIL");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cycles = longest + PATTERN_BITS;
    for (int chain = 0; chain < chains; chain++) begin
      pattern[chain] = new[cycles];
      seen[chain] = new[cycles + 1];
      foreach (pattern[chain][bit_index]) pattern[chain][bit_index] = 1'($urandom);
    end

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < chains; chain++) begin
        seen[chain][cycle] = scan_out[out_bit[chain]];
        if (cycle < cycles) scan_in[in_bit[chain]] = pattern[chain][cycle];
      end
    end

    // compare
    failing = 0;
    for (int chain = 0; chain < chains; chain++) begin
      automatic int wrong = 0;
      automatic int first = -1;
      for (int cycle = 0; cycle + length[chain] <= cycles; cycle++) begin
        if (seen[chain][cycle + length[chain]] !== (pattern[chain][cycle] ^ inverting[chain])) begin
          if (first < 0) first = cycle;
          wrong++;
        end
      end
      if (wrong != 0) begin
        failing++;
        $display("scan: scan_in[%0d] to scan_out[%0d], length %0d: %0d of %0d bits wrong, first of bit %0d (%b seen)",
                 in_bit[chain], out_bit[chain], length[chain], wrong, cycles - length[chain] + 1, first,
                 seen[chain][first + length[chain]]);
      end else begin
        $display("scan: scan_in[%0d] to scan_out[%0d], length %0d: %0d bits through", in_bit[chain], out_bit[chain],
                 length[chain], cycles - length[chain] + 1);
      end
    end

    $display("RESULT scan-shift failing_chains %0d", failing);
    if (failing == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
