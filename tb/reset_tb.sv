`timescale 1ns/1ps

module reset_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real CLK_REG_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 2000;
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic shot_in_valid = 1'b0;
  logic [127:0] shot_in_data = '0;
  logic shot_out_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic shot_in_ready;
  logic shot_out_valid;
  logic [127:0] shot_out_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  cliffside dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .shot_in_valid(shot_in_valid),
    .shot_in_data(shot_in_data),
    .shot_in_ready(shot_in_ready),
    .shot_out_valid(shot_out_valid),
    .shot_out_data(shot_out_data),
    .shot_out_ready(shot_out_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  // clk_reg starts a fraction of a core period late, so that its edges never meet those of clk
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(0.37 * CLK_PERIOD);
    forever #(CLK_REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  // unknown outputs
  // each domain's outputs are watched from the release of its own reset, sampled between edges
  bit core_watch = 1'b0;
  bit reg_watch = 1'b0;
  int unknown_samples = 0;
  int core_samples = 0;
  int reg_samples = 0;

  task automatic unknown(input string name);
    if (unknown_samples < 10) begin
      $display("reset: %s unknown at %0t ps", name, $time);
    end
    unknown_samples++;
  endtask

  always @(negedge clk) begin
    if (core_watch) begin
      core_samples++;
      if ($isunknown(shot_in_ready)) unknown("shot_in_ready");
      if ($isunknown(shot_out_valid)) unknown("shot_out_valid");
      if (shot_out_valid === 1'b1 && $isunknown(shot_out_data)) unknown("shot_out_data");
    end
  end

  always @(negedge clk_reg) begin
    if (reg_watch) begin
      reg_samples++;
      if ($isunknown(reg_ack)) unknown("reg_ack");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) unknown("reg_rdata");
    end
  end

  // resets
  // both are asserted from the start, while the design holds its own unknown state, and each is released between
  // edges after exactly its minimum length in rising edges of its own clock
  task automatic core_reset();
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_watch = 1'b1;
  endtask

  task automatic reg_reset();
    repeat (REG_RESET_CYCLES) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    reg_watch = 1'b1;
  endtask

  // four-phase register access, driven between clk_reg edges
  int access_failures = 0;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int cycles;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < 200) begin
      @(negedge clk_reg);
      cycles++;
    end
    if (reg_ack !== 1'b1) begin
      $display("reset: access to %04h not acknowledged after %0d clk_reg cycles", address, cycles);
      access_failures++;
    end else if (!write) begin
      $display("reset: %04h reads %08h", address, reg_rdata);
    end
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < 200) begin
      @(negedge clk_reg);
      cycles++;
    end
    if (reg_ack !== 1'b0) begin
      $display("reset: acknowledge of %04h did not fall", address);
      access_failures++;
    end
  endtask

  // sequence
  // the check's name in the result line follows the design simulated
  string check_name = "reset-sim";

  initial begin
    void'($value$plusargs("check_name=%s", check_name));
    fork
      core_reset();
      reg_reset();
    join

    // a quiet interval, then one write and one read, then the gate may close
    repeat (WATCH_CYCLES / 2) @(posedge clk);
    access(1'b1, CTRL, 32'h1);
    access(1'b0, STATUS, 32'h0);
    repeat (WATCH_CYCLES / 2) @(posedge clk);

    $display("reset: %0d clk samples, %0d clk_reg samples, %0d failed accesses", core_samples, reg_samples, access_failures);
    $display("RESULT %s unknown_samples %0d", check_name, unknown_samples);
    if (unknown_samples == 0 && access_failures == 0 && core_samples > 0 && reg_samples > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(200_000);
    $display("reset: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
