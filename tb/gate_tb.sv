`timescale 1ns/1ps

module gate_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real CLK_REG_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int MAX_EDGES = 40000;
  localparam int IDLE_CYCLES = 2000;
  localparam int WORK_LIMIT = 20000;
  localparam int OUTPUT_HOLD_CYCLES = 100;
  localparam int MAX_MESSAGES = 10;
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] STRIPE_OPEN = 32'h8;

  // The enable flop sits behind the four-cycle hold count, so the gate passes five more rising edges of clk
  // after the last edge that sees a condition, and opens at the edge after the first one that sees it.
  localparam int CLOSE_EDGES = 5;

  // The gate opens at the second edge after an input word is taken. A register request crosses a two-flop
  // synchronizer, then sets the pending flag and the enable, which is five edges in simulation and six at
  // most where the synchronizer takes an extra cycle.
  localparam int INPUT_OPEN_EDGES = 2;
  localparam int ACCESS_OPEN_EDGES = 6;

  // the reset synchronizer and the enable flop start unknown, so the gated clock is known from the fourth edge
  localparam int RESET_KNOWN_EDGE = 4;
  localparam int MODEL_START_EDGE = RESET_KNOWN_EDGE + CLOSE_EDGES;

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

  // misses
  string check_name = "clock-gating";
  int misses = 0;
  bit hold_output = 1'b0;

  function automatic void miss(input string message);
    misses++;
    if (misses <= MAX_MESSAGES) begin
      $error("gate: %s at %0t ps", message, $time);
    end
  endfunction

  // gate monitor
  // Each rising edge of clk gets a number. Between edges the conditions hold the value that the next edge
  // sees, and the count of gated edges shows whether the last edge of clk passed the gate.
  int clk_edges = 0;
  int gated_edges = 0;
  int gated_seen = 0;
  bit passed_at [MAX_EDGES];
  bit condition_at [MAX_EDGES];
  event sampled;

  function automatic void finish_run();
    $display("gate: %0d clk edges, %0d gated edges, %0d misses", clk_edges, gated_edges, misses);
    $display("RESULT %s misses %0d", check_name, misses);
    if (misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("gate: %0d misses", misses);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  always @(posedge clk) clk_edges++;
  always @(posedge dut.u_clock_control.gclk) gated_edges++;

  always @(negedge clk) begin
    logic condition;
    bit expected;

    if (clk_edges >= MAX_EDGES - 1) begin
      miss($sformatf("more than %0d clk edges", MAX_EDGES - 1));
      finish_run();
    end

    if (gated_edges - gated_seen > 1) miss("more than one gated edge in one clk cycle");
    passed_at[clk_edges] = gated_edges != gated_seen;
    gated_seen = gated_edges;

    condition = !dut.u_clock_control.rst_n || dut.u_clock_control.wake || dut.u_clock_control.busy;
    condition_at[clk_edges + 1] = condition === 1'b1;

    if (clk_edges >= RESET_KNOWN_EDGE) begin
      if (dut.u_clock_control.gclk !== 1'b0) miss("gated clock not low while clk is low");
      if ($isunknown(condition)) miss("unknown gate condition");
    end

    // the gate against its conditions, edge by edge
    if (clk_edges >= MODEL_START_EDGE) begin
      expected = 1'b0;
      for (int back = 1; back <= CLOSE_EDGES; back++) expected |= condition_at[clk_edges - back];
      if (passed_at[clk_edges] != expected)
        miss($sformatf("edge %0d %s the gate, expected %s", clk_edges, passed_at[clk_edges] ? "passed" : "did not pass",
                       expected ? "open" : "closed"));
    end

    if (hold_output && shot_out_valid === 1'b1 && !passed_at[clk_edges])
      miss("the gate closed while an output word waited");
    -> sampled;
  end

  function automatic int passed_between(input int first, input int last);
    int count = 0;
    for (int edge_number = first; edge_number <= last; edge_number++) count += passed_at[edge_number];
    return count;
  endfunction

  // waits
  task automatic wait_closed(input string phase);
    int start = clk_edges;
    int last_condition;
    int trailing;

    do @(sampled); while (passed_at[clk_edges] && clk_edges - start < WORK_LIMIT);
    if (passed_at[clk_edges]) begin
      miss($sformatf("%s: still open after %0d cycles", phase, WORK_LIMIT));
      return;
    end

    last_condition = clk_edges - 1;
    while (last_condition > 0 && !condition_at[last_condition]) last_condition--;
    trailing = passed_between(last_condition + 1, clk_edges);
    $display("gate: %s: last condition at edge %0d, then %0d gated edges up to edge %0d", phase, last_condition,
             trailing, last_condition + trailing);
    if (trailing != CLOSE_EDGES)
      miss($sformatf("%s: %0d edges passed after the last condition, expected %0d", phase, trailing, CLOSE_EDGES));
  endtask

  task automatic idle_window(input string phase);
    int first = clk_edges + 1;
    int passed;

    repeat (IDLE_CYCLES) @(sampled);
    passed = passed_between(first, clk_edges);
    $display("gate: %s: %0d of %0d idle edges passed", phase, passed, IDLE_CYCLES);
    if (passed != 0) miss($sformatf("%s: %0d stray gated edges in %0d idle cycles", phase, passed, IDLE_CYCLES));
  endtask

  task automatic check_opening(input string phase, input int start, input int limit, input bit exact);
    int opened;

    while (clk_edges < start + limit) @(sampled);
    if (passed_at[start]) miss($sformatf("%s: the gate was open at edge %0d", phase, start));
    opened = start + 1;
    while (opened <= clk_edges && !passed_at[opened]) opened++;
    if (opened > clk_edges) begin
      miss($sformatf("%s: the gate did not open after edge %0d", phase, start));
      return;
    end
    $display("gate: %s: opened at edge %0d, %0d edges after edge %0d", phase, opened, opened - start, start);
    if (opened - start > limit || (exact && opened - start != limit))
      miss($sformatf("%s: opened %0d edges after edge %0d, expected %s%0d", phase, opened - start, start,
                     exact ? "" : "at most ", limit));
  endtask

  // four-phase register access, driven between clk_reg edges
  // the request is taken at the first clk_reg edge that sees it, since reg_ack and the last acknowledge are low
  int request_edge;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int cycles;

    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    @(posedge clk_reg);
    request_edge = clk_edges;

    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < 200) begin
      @(negedge clk_reg);
      cycles++;
    end
    if (reg_ack !== 1'b1) miss($sformatf("access to %04h not acknowledged", address));
    read_data = reg_rdata;
    @(negedge clk_reg);
    reg_req = 1'b0;

    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < 200) begin
      @(negedge clk_reg);
      cycles++;
    end
    if (reg_ack !== 1'b0) miss($sformatf("acknowledge of %04h did not fall", address));
  endtask

  // shot input
  function automatic logic [127:0] shot(input logic [15:0] x, input logic [15:0] y, input logic [31:0] write_time,
                                        input logic [11:0] base, input bit eos);
    logic [127:0] word = '0;
    word[15:0] = x;
    word[31:16] = y;
    word[39:32] = 8'd40;
    word[47:40] = 8'd30;
    word[79:48] = write_time;
    word[91:80] = base;
    word[92] = eos;
    return word;
  endfunction

  int taken_edge;

  task automatic offer(input logic [127:0] word);
    int cycles = 0;

    @(sampled);
    shot_in_valid = 1'b1;
    shot_in_data = word;
    while (shot_in_ready !== 1'b1 && cycles < 1000) begin
      @(sampled);
      cycles++;
    end
    if (shot_in_ready !== 1'b1) miss("input word not taken");
    taken_edge = clk_edges + 1;
    @(sampled);
    shot_in_valid = 1'b0;
  endtask

  // output words are counted, and the first is held for a while to see the gate stay open
  int outputs = 0;

  always @(posedge clk) begin
    if (shot_out_valid === 1'b1 && shot_out_ready) outputs++;
  end

  // sequence
  initial begin
    logic [31:0] value;
    int first;

    void'($value$plusargs("check_name=%s", check_name));

    // reset
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
    join_any
    @(sampled);
    first = passed_between(RESET_KNOWN_EDGE, CORE_RESET_CYCLES);
    $display("gate: reset: %0d of %0d edges passed", first, CORE_RESET_CYCLES - RESET_KNOWN_EDGE + 1);
    if (first != CORE_RESET_CYCLES - RESET_KNOWN_EDGE + 1) miss("reset: the gate closed during the core reset");
    wait fork;
    wait_closed("after reset");
    idle_window("after reset");

    // register access while closed
    access(1'b1, CTRL, ENABLE, value);
    check_opening("enable write", request_edge, ACCESS_OPEN_EDGES, 1'b0);
    wait_closed("after the enable write");
    idle_window("enabled, no shot");

    // input word while closed, which opens a stripe
    offer(shot(16'h0ff6, 16'h0ff8, 32'h0000_5004, 12'hb5e, 1'b0));
    check_opening("first shot", taken_edge, INPUT_OPEN_EDGES, 1'b1);
    wait_closed("after the first shot");

    access(1'b0, STATUS, 32'h0, value);
    check_opening("status read", request_edge, ACCESS_OPEN_EDGES, 1'b0);
    if ((value & STRIPE_OPEN) == 0) miss($sformatf("STATUS reads %08h with no open stripe", value));
    wait_closed("after the status read");
    idle_window("open stripe, no shot");

    // the end of the stripe drains the window, and the first word waits at the output
    shot_out_ready = 1'b0;
    hold_output = 1'b1;
    offer(shot(16'h0ff6, 16'h1010, 32'h0000_5008, 12'hb60, 1'b1));
    check_opening("eos shot", taken_edge, INPUT_OPEN_EDGES, 1'b1);
    first = clk_edges;
    while (shot_out_valid !== 1'b1 && clk_edges - first < WORK_LIMIT) @(sampled);
    if (shot_out_valid !== 1'b1) miss("no output word after the eos shot");
    repeat (OUTPUT_HOLD_CYCLES) @(sampled);
    hold_output = 1'b0;
    shot_out_ready = 1'b1;
    first = clk_edges;
    while (outputs < 2 && clk_edges - first < WORK_LIMIT) @(sampled);
    if (outputs != 2) miss($sformatf("%0d output words after the stripe, expected 2", outputs));
    wait_closed("after the drain");
    idle_window("after the drain");

    finish_run();
  end

  // watchdog
  initial begin
    #((MAX_EDGES + 10) * CLK_PERIOD);
    miss("watchdog");
    finish_run();
  end

endmodule
