`timescale 1ns/1ps

module activity_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real CLK_REG_PERIOD = 10.0;
  localparam int KERNEL_WORDS = 256;
  localparam int CURVE_WORDS = 16;
  localparam int CONFIG_WORDS = KERNEL_WORDS + CURVE_WORDS + 1;
  localparam int MAX_SHOTS = 65536;
  localparam int IDLE_SETTLE_CYCLES = 200;
  localparam int IDLE_CYCLES = 4000;
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] TOLERANCE = 16'h0002;
  localparam logic [15:0] KERNEL = 16'h1000;
  localparam logic [15:0] CURVE = 16'h2000;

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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // clocks
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(0.37 * CLK_PERIOD);
    forever #(CLK_REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  task automatic fail(input string reason);
    $display("activity: %s", reason);
    $display("BENCH FAIL");
    $finish;
  endtask

  // four-phase register access, driven between clk_reg edges
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read);
    int cycles;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_reg);
      if (++cycles > 1000) fail($sformatf("access to %04h not acknowledged", address));
    end
    read = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_reg);
      if (++cycles > 2000) fail($sformatf("acknowledge of %04h did not fall", address));
    end
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  // case files
  logic [31:0] config_words [CONFIG_WORDS];
  logic [127:0] shots [MAX_SHOTS];
  logic [31:0] meta [8];
  string folder;
  int shot_total;
  int window_first;
  int window_last;

  task automatic read_case();
    if (!$value$plusargs("case=%s", folder)) fail("no +case=FOLDER");
    for (int i = 0; i < 8; i++) meta[i] = '1;
    $readmemh({folder, "/meta.hex"}, meta);
    config_words[CONFIG_WORDS - 1] = '1;
    $readmemh({folder, "/config.hex"}, config_words);
    if (meta[5] !== CONFIG_WORDS || config_words[CONFIG_WORDS - 1] === '1) fail($sformatf("cannot use %s", folder));
    shot_total = int'(meta[0]);
    window_first = int'(meta[2]);
    window_last = int'(meta[3]);
    if (shot_total > MAX_SHOTS || window_first < 0 || window_last <= window_first || window_last > int'(meta[1])) begin
      fail($sformatf("%s/meta.hex gives no usable window", folder));
    end
    shots[shot_total - 1] = '1;
    $readmemh({folder, "/shots.hex"}, shots);
    if (shots[shot_total - 1] === '1) fail($sformatf("%s/shots.hex is shorter than %0d lines", folder, shot_total));
  endtask

  // tables are written only while the engine is stopped and idle
  task automatic load_tables();
    logic [31:0] status;
    int polls;
    write_word(CTRL, 32'h2);
    polls = 0;
    do begin
      access(1'b0, STATUS, 32'h0, status);
      if (++polls > 1000) fail("the engine did not become idle");
    end while (status[0] !== 1'b1);
    for (int i = 0; i < KERNEL_WORDS; i++) write_word(KERNEL + 16'(i), config_words[i]);
    for (int i = 0; i < CURVE_WORDS; i++) write_word(CURVE + 16'(i), config_words[KERNEL_WORDS + i]);
    write_word(TOLERANCE, config_words[KERNEL_WORDS + CURVE_WORDS]);
    access(1'b0, STATUS, 32'h0, status);
    if (status[2] !== 1'b0) fail("table error after the table load");
    write_word(CTRL, 32'h1);
  endtask

  // shot streams
  // the input offers every shot as soon as it may, and the output is always ready
  int shots_out = 0;

  always @(posedge clk) begin
    if (shot_out_valid === 1'b1 && shot_out_ready) shots_out <= shots_out + 1;
  end

  task automatic stream_shots();
    for (int index = 0; index < shot_total; index++) begin
      @(negedge clk);
      shot_in_valid = 1'b1;
      shot_in_data = shots[index];
      @(posedge clk);
      while (shot_in_ready !== 1'b1) @(posedge clk);
    end
    @(negedge clk);
    shot_in_valid = 1'b0;
  endtask

  // windows
  // each window starts at the time given in ps, the time from which the simulator takes the activity, and the run
  // ends with the window; the workload's window must open in steady state, after the case's first window output
  string mode;
  longint start_ps;
  int first_output;

  task automatic wait_for_start(input string what);
    if ($realtime * 1000.0 > real'(start_ps)) begin
      fail($sformatf("%s took until %0.1f ns, past the window start", what, $realtime));
    end
    #((real'(start_ps) / 1000.0) - $realtime);
  endtask

  initial begin
    if (!$value$plusargs("mode=%s", mode)) fail("no +mode=idle or +mode=workload");
    if (!$value$plusargs("window_start_ps=%d", start_ps)) fail("no +window_start_ps=TIME");
    read_case();

    // power-on, each reset for its minimum length in its own clock
    fork
      repeat (16) @(posedge clk);
      repeat (4) @(posedge clk_reg);
    join
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;

    load_tables();

    if (mode == "idle") begin
      repeat (IDLE_SETTLE_CYCLES) @(negedge clk);
      wait_for_start("the table load");
      first_output = shots_out;
      repeat (IDLE_CYCLES) @(negedge clk);
      if (shots_out != 0) fail("shots left the idle engine");
    end else if (mode == "workload") begin
      fork
        stream_shots();
      join_none
      wait_for_start("the table load");
      first_output = shots_out;
      if (first_output < window_first) begin
        fail($sformatf("%0d shots out at the window start, fewer than the case's steady state from %0d", first_output,
                       window_first));
      end
      if (first_output >= window_last) fail("the case's window had ended by the window start");
      wait (shots_out == window_last);
      @(negedge clk);
    end else begin
      fail($sformatf("unknown mode %s", mode));
    end

    $display("activity: %s window of %0d clk cycles from %0d ps, shots out %0d to %0d", mode,
             int'(($realtime * 1000.0 - real'(start_ps)) / (CLK_PERIOD * 1000.0)), start_ps, first_output, shots_out);
    $display("RESULT activity window_ps %0d", longint'($realtime * 1000.0) - start_ps);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(5_000_000);
    fail("watchdog");
  end

endmodule
