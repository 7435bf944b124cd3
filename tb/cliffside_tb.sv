module cliffside_tb;

  localparam int MAX_WORDS = 8192;
  localparam int CONFIG_WORDS = 273;
  localparam int KERNEL_WORDS = 256;
  localparam int CURVE_WORDS = 16;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int RESET_SYNC_STAGES = 2;
  localparam real REG_PERIOD_NS = 10.0;
  localparam int REG_TIMEOUT_CYCLES = 200;
  localparam int REG_AT_ONCE_CYCLES = 12;
  localparam int IDLE_POLLS = 2000;
  localparam int STALL_CYCLES = 40000;
  localparam int MAX_ERRORS = 10;
  localparam int EDGE_OFFSETS = 48;
  localparam int EDGE_WINDOW = 3;
  localparam int LOWER_DELAY_MAX = 110;
  localparam int LOWER_DELAY_STEP = 2;
  localparam int FALL_OFFSET_MAX = 30;
  localparam int LONG_RESET_CYCLES = 23;
  localparam int LOWER_AFTER_ACK = 2;
  localparam int HOLD_OFF_CYCLES = 64;

  // falling clk edges from the clk_reg edge at which the host sees reg_ack to the core reset; the clk_reg side
  // then sees rst_n low at one edge or at two, and the clk side's hold-off ends in other parts of a clk_reg cycle
  localparam int RESET_STARTS = 3;
  localparam int RESET_START_EDGES [RESET_STARTS] = '{1, 3, 7};

  // traffic modes of the stall runs, from free flow to a blocked output
  localparam int STALL_MODES = 6;
  localparam int GAP_PERCENT [STALL_MODES] = '{0, 20, 60, 95, 0, 10};
  localparam int READY_PERCENT [STALL_MODES] = '{100, 70, 30, 90, 5, 0};

  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] TOLERANCE = 16'h0002;
  localparam logic [15:0] SHOTS_IN = 16'h0003;
  localparam logic [15:0] SHOTS_OUT = 16'h0004;
  localparam logic [15:0] TERMS = 16'h0005;
  localparam logic [15:0] ID = 16'h0006;
  localparam logic [15:0] UNCONVERGED = 16'h0007;
  localparam logic [15:0] KERNEL = 16'h1000;
  localparam logic [15:0] CURVE = 16'h2000;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] STOP = 32'h2;
  localparam logic [31:0] IDLE = 32'h1;
  localparam logic [31:0] BIN_OVERFLOW = 32'h2;
  localparam logic [31:0] TABLE_ERROR = 32'h4;
  localparam logic [31:0] STRIPE_OPEN = 32'h8;
  localparam logic [31:0] NOT_CONVERGED = 32'h10;
  localparam logic [15:0] ID_PREFIX = 16'h4843;
  localparam logic [3:0] REVISION = 4'd1;
  localparam logic [31:0] ID_VALUE = 32'h4843_0106;
  localparam logic [31:0] HELD_TOLERANCE = 32'h0000_000b;

  logic         clk;
  logic         rst_n;
  logic         clk_reg;
  logic         rst_reg_n;
  logic         shot_in_valid;
  logic [127:0] shot_in_data;
  logic         shot_in_ready;
  logic         shot_out_valid;
  logic [127:0] shot_out_data;
  logic         shot_out_ready;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  cliffside dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .shot_in_valid  (shot_in_valid),
    .shot_in_data   (shot_in_data),
    .shot_in_ready  (shot_in_ready),
    .shot_out_valid (shot_out_valid),
    .shot_out_data  (shot_out_data),
    .shot_out_ready (shot_out_ready),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string test_name;
  string case_name;
  string case_root;
  int seed;
  real clk_period;
  real reg_phase;
  real run_limit_ns;
  int errors;
  longint cycle;
  longint last_move;
  int unsigned test_random;
  int unsigned input_random;
  int unsigned output_random;

  // case data
  logic [31:0]  in_meta [8];
  logic [127:0] in_shots [MAX_WORDS];
  logic [31:0]  in_terms [MAX_WORDS];
  logic [31:0]  out_meta [8];
  logic [127:0] out_words [MAX_WORDS];
  logic [31:0]  config_words [CONFIG_WORDS];
  logic [31:0]  terms_sum;
  logic [31:0]  id_value;
  int first_unconverged;

  // input side
  int in_total;
  int in_limit;
  int in_index;
  int in_gap_percent;
  bit in_enable;
  bit in_restart;
  bit in_blocked;
  bit in_taken;
  bit ready_forbidden;

  // output side
  int out_total;
  int out_index;
  int out_ready_percent;
  bit out_manual;
  bit out_waiting;
  logic [127:0] out_waiting_data;
  int unconverged_moved;
  int window_first;
  int window_last;
  longint window_start_cycle;
  longint window_end_cycle;
  realtime window_start_ns;
  realtime window_end_ns;

  // reset and register port state
  bit core_started;
  bit reg_started;
  bit core_reset_in_request;
  int last_ack_cycles;

  // levels at the last three edges of a clock, newest in bit 0; the flops behind a reset synchronizer take
  // the reset at the third edge that samples it, so the monitors, which sample before the edge, see it and
  // its release at a registered output from the fourth
  logic [RESET_SYNC_STAGES:0] rst_n_at_clk;
  logic [RESET_SYNC_STAGES:0] rst_n_at_clk_reg;
  logic [RESET_SYNC_STAGES:0] rst_reg_n_at_clk_reg;
  logic [RESET_SYNC_STAGES:0] req_at_clk_reg;
  logic ack_before;
  logic [31:0] rdata_before;

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(ref int unsigned state, input int percent);
    return (next_random(state) % 100) < percent;
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns %s: %s", $realtime, test_name, message);
    if (errors >= MAX_ERRORS) finish_run();
  endfunction

  function automatic void fatal(string message);
    errors++;
    $display("ERROR %0.3f ns %s: %s", $realtime, test_name, message);
    finish_run();
  endfunction

  function automatic string field_difference(logic [127:0] got, logic [127:0] expected);
    string text;
    text = "";
    if (got[15:0] !== expected[15:0]) text = {text, " x"};
    if (got[31:16] !== expected[31:16]) text = {text, " y"};
    if (got[39:32] !== expected[39:32]) text = {text, " w"};
    if (got[47:40] !== expected[47:40]) text = {text, " h"};
    if (got[63:48] !== expected[63:48]) text = {text, " time"};
    if (got[75:64] !== expected[75:64]) text = {text, $sformatf(" dose(%0d, expected %0d)", got[75:64], expected[75:64])};
    if (got[87:76] !== expected[87:76]) text = {text, " base"};
    if (got[95:88] !== expected[95:88]) text = {text, $sformatf(" temperature(%0d, expected %0d)", got[95:88], expected[95:88])};
    if (got[96] !== expected[96]) text = {text, " eos"};
    if (got[97] !== expected[97]) text = {text, " converged"};
    if (got[127:98] !== expected[127:98]) text = {text, " upper bits"};
    return text;
  endfunction

  // clocks
  initial clk = 0;
  initial clk_reg = 0;

  function automatic bit in_reset(logic [RESET_SYNC_STAGES:0] history);
    return !history[RESET_SYNC_STAGES];
  endfunction

  function automatic bit reset_pending(logic level, logic [RESET_SYNC_STAGES:0] history);
    return history[RESET_SYNC_STAGES] && !(level && &history[RESET_SYNC_STAGES - 1:0]);
  endfunction

  // output monitor and input accounting
  always @(posedge clk) begin
    cycle++;
    if (core_started) begin
      if ($isunknown(shot_in_ready) || $isunknown(shot_out_valid))
        fail($sformatf("unknown value: shot_in_ready %b, shot_out_valid %b", shot_in_ready, shot_out_valid));
      if (shot_out_valid === 1'b1 && $isunknown(shot_out_data))
        fail($sformatf("unknown bits in offered word %0d: %h", out_index, shot_out_data));
      if (in_reset(rst_n_at_clk) && shot_in_ready === 1'b1)
        fail("shot_in_ready high during core reset");
      if (in_reset(rst_n_at_clk) && shot_out_valid === 1'b1)
        fail("shot_out_valid high during core reset");
      if (ready_forbidden && !reset_pending(rst_n, rst_n_at_clk) && shot_in_ready === 1'b1)
        fail("shot_in_ready high while the engine may not take a shot");
      if (out_waiting && !in_reset(rst_n_at_clk)) begin
        if (shot_out_valid !== 1'b1)
          fail($sformatf("shot_out_valid fell before word %0d was taken", out_index));
        else if (shot_out_data !== out_waiting_data)
          fail($sformatf("word %0d changed before it was taken: %h, then %h", out_index, out_waiting_data, shot_out_data));
      end
      if (shot_out_valid === 1'b1 && shot_out_ready) begin
        if (out_index >= out_total)
          fail($sformatf("unexpected output word %0d of %0d: %h", out_index, out_total, shot_out_data));
        else if (shot_out_data !== out_words[out_index])
          fail($sformatf("word %0d: got %h, expected %h, differs in%s", out_index, shot_out_data, out_words[out_index],
                         field_difference(shot_out_data, out_words[out_index])));
        if (out_index == window_first) begin
          window_start_cycle = cycle;
          window_start_ns = $realtime;
        end
        if (out_index == window_last - 1) begin
          window_end_cycle = cycle;
          window_end_ns = $realtime;
        end
        if (shot_out_data[97] === 1'b0) unconverged_moved++;
        out_index++;
        last_move = cycle;
      end
      out_waiting = shot_out_valid === 1'b1 && !shot_out_ready;
      out_waiting_data = shot_out_data;
    end
    in_taken = shot_in_valid && shot_in_ready === 1'b1;
    if (in_taken) begin
      if (in_blocked) fail($sformatf("shot %0d was taken while the engine was stopped", in_index));
      in_index++;
      last_move = cycle;
    end
    rst_n_at_clk = {rst_n_at_clk[RESET_SYNC_STAGES - 1:0], rst_n};
  end

  // input and output drivers
  always @(negedge clk) begin
    if (in_restart) begin
      shot_in_valid = 0;
      in_restart = 0;
    end else if (!(shot_in_valid && !in_taken)) begin
      shot_in_valid = 0;
      if (in_enable && in_index < in_limit && in_index < in_total && !chance(input_random, in_gap_percent)) begin
        shot_in_valid = 1;
        shot_in_data = in_shots[in_index];
      end
    end
    if (!out_manual) shot_out_ready = chance(output_random, out_ready_percent);
  end

  // register port monitor
  always @(posedge clk_reg) begin
    if (reg_started) begin
      if ($isunknown(reg_ack)) begin
        fail("unknown value on reg_ack");
      end else begin
        if (reg_ack && !reg_write && $isunknown(reg_rdata))
          fail($sformatf("unknown bits in reg_rdata for a read of %04h: %h", reg_addr, reg_rdata));
        if (reg_ack && in_reset(rst_reg_n_at_clk_reg))
          fail("reg_ack high during register-port reset");
        if (reg_ack && in_reset(rst_n_at_clk_reg))
          fail("reg_ack high during core reset");

        // the host drops its request as it asserts rst_reg_n, and the port may still answer it until the
        // reset takes effect
        if (reg_ack && !ack_before && !req_at_clk_reg[0] &&
            !(reset_pending(rst_reg_n, rst_reg_n_at_clk_reg) && req_at_clk_reg[RESET_SYNC_STAGES:1] != 0))
          fail("reg_ack rose with no request");
        if (!reg_ack && ack_before && req_at_clk_reg[0] && !in_reset(rst_reg_n_at_clk_reg) && !core_reset_in_request)
          fail("reg_ack fell while reg_req was high");
        if (reg_ack && ack_before && reg_rdata !== rdata_before)
          fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata_before, reg_rdata));
      end
    end
    ack_before = reg_ack;
    rdata_before = reg_rdata;
    req_at_clk_reg = {req_at_clk_reg[RESET_SYNC_STAGES - 1:0], reg_req};
    rst_n_at_clk_reg = {rst_n_at_clk_reg[RESET_SYNC_STAGES - 1:0], rst_n};
    rst_reg_n_at_clk_reg = {rst_reg_n_at_clk_reg[RESET_SYNC_STAGES - 1:0], rst_reg_n};
  end

  always @(negedge rst_n) core_reset_in_request = 1;

  // no word moves while the core is in reset, and the count starts again from it
  always @(posedge rst_n) unconverged_moved = 0;

  // case files
  task automatic read_meta(input string folder, output logic [31:0] meta [8]);
    for (int i = 0; i < 8; i++) meta[i] = '1;
    $readmemh({folder, "/meta.hex"}, meta);
    if (meta[5] !== CONFIG_WORDS || meta[7] > meta[1] || meta[0] > MAX_WORDS || meta[1] > MAX_WORDS)
      fatal($sformatf("cannot use %s/meta.hex", folder));
  endtask

  task automatic load_input(input string name);
    string folder;
    folder = {case_root, "/", name};
    read_meta(folder, in_meta);
    in_total = int'(in_meta[0]);
    if (in_total > 0) begin
      in_shots[in_total - 1] = '1;
      in_terms[in_total - 1] = '1;
      $readmemh({folder, "/shots.hex"}, in_shots);
      $readmemh({folder, "/terms.hex"}, in_terms);
      if (in_shots[in_total - 1] === '1 || in_terms[in_total - 1] === '1)
        fatal($sformatf("%s/shots.hex or terms.hex is shorter than %0d lines", folder, in_total));
    end
    terms_sum = 0;
    for (int i = 0; i < in_total; i++) terms_sum += in_terms[i];
    in_index = 0;
    in_limit = in_total;
    in_restart = 1;
  endtask

  task automatic load_expected(input string name);
    string folder;
    int count;
    folder = {case_root, "/", name};
    read_meta(folder, out_meta);
    out_total = int'(out_meta[1]);
    if (out_total > 0) begin
      out_words[out_total - 1] = '1;
      $readmemh({folder, "/expected.hex"}, out_words);
      if (out_words[out_total - 1] === '1)
        fatal($sformatf("%s/expected.hex is shorter than %0d lines", folder, out_total));
    end
    window_first = int'(out_meta[2]);
    window_last = int'(out_meta[3]);
    out_index = 0;

    // the model's count of words that are not converged against the words themselves
    first_unconverged = -1;
    count = 0;
    for (int i = out_total - 1; i >= 0; i--) begin
      if (!out_words[i][97]) begin
        count++;
        first_unconverged = i;
      end
    end
    if (count !== int'(out_meta[7]))
      fatal($sformatf("%s/meta.hex counts %0d words not converged, expected.hex %0d", folder, out_meta[7], count));
  endtask

  task automatic load_config(input string name);
    string folder;
    folder = {case_root, "/", name};
    config_words[CONFIG_WORDS - 1] = '1;
    $readmemh({folder, "/config.hex"}, config_words);
    if (config_words[CONFIG_WORDS - 1] === '1)
      fatal($sformatf("%s/config.hex is shorter than %0d lines", folder, CONFIG_WORDS));
  endtask

  task automatic open_case(input string name);
    load_input(name);
    load_expected(name);
    load_config(name);
  endtask

  // four-phase register access of at most limit clk_reg cycles, done once reg_ack has fallen
  task automatic reg_transfer(input bit write, input logic [15:0] address, input logic [31:0] data, input bit now,
                              input int limit, output logic [31:0] read_data, output bit done);
    int cycles;
    bit lower;
    if (!now) @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    core_reset_in_request = !rst_n;
    if (write && address == CTRL && data[0]) ready_forbidden = 0;
    read_data = 'x;
    done = 0;
    lower = 0;
    cycles = 0;
    while (cycles < limit) begin
      @(posedge clk_reg);
      cycles++;
      if (!reg_req && !reg_ack) begin
        done = 1;
        break;
      end
      if (reg_req && reg_ack) begin
        read_data = reg_rdata;
        last_ack_cycles = cycles;
        lower = 1;
      end
      @(negedge clk_reg);
      if (lower) reg_req = 0;
    end
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data, input bit now,
                            output logic [31:0] read_data);
    bit done;
    reg_transfer(write, address, data, now, REG_TIMEOUT_CYCLES, read_data, done);
    if (!done)
      fatal($sformatf("register %s of %04h did not complete in %0d clk_reg cycles", write ? "write" : "read", address,
                      REG_TIMEOUT_CYCLES));
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, address, data, 0, unused);
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
    reg_access(0, address, 0, 0, data);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_access(0, address, 0, 0, value);
    if (value !== expected) fail($sformatf("%s: register %04h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_access(0, STATUS, 0, 0, value);
    if ((value & mask) !== expected)
      fail($sformatf("%s: STATUS reads %h, expected %h in bits %h", what, value, expected, mask));
  endtask

  task automatic check_id(input logic [31:0] value);
    if (value[31:16] !== ID_PREFIX || value[15:12] !== 0 || value[11:8] !== REVISION || value[7:0] < 4 || value[7:0] > 6)
      fail($sformatf("ID reads %h", value));
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] value;
    for (int poll = 0; poll < IDLE_POLLS; poll++) begin
      reg_read_word(STATUS, value);
      if (value[0] === 1'b1) return;
    end
    fatal($sformatf("%s: STATUS.idle still clear after %0d reads", what, IDLE_POLLS));
  endtask

  task automatic load_tables();
    reg_write_word(CTRL, STOP);
    wait_idle("before the table load");
    for (int i = 0; i < KERNEL_WORDS; i++) reg_write_word(KERNEL + 16'(i), config_words[i]);
    for (int i = 0; i < CURVE_WORDS; i++) reg_write_word(CURVE + 16'(i), config_words[KERNEL_WORDS + i]);
    reg_write_word(TOLERANCE, config_words[KERNEL_WORDS + CURVE_WORDS]);
    expect_status(TABLE_ERROR, 0, "table load");
  endtask

  task automatic final_checks(input int shots_in, input int shots_out, input logic [31:0] terms, input bit overflow,
                              input logic [31:0] unconverged);
    reg_expect(SHOTS_IN, shots_in, "SHOTS_IN after the case");
    reg_expect(SHOTS_OUT, shots_out, "SHOTS_OUT after the case");
    reg_expect(TERMS, terms, "TERMS after the case");
    reg_expect(UNCONVERGED, unconverged, "UNCONVERGED after the case");
    expect_status(BIN_OVERFLOW | TABLE_ERROR | NOT_CONVERGED,
                  (overflow ? BIN_OVERFLOW : 0) | (unconverged != 0 ? NOT_CONVERGED : 0), "STATUS after the case");
  endtask

  function automatic logic [31:0] sticky_bits();
    return (out_meta[6][0] ? BIN_OVERFLOW : 0) | (out_meta[7] != 0 ? NOT_CONVERGED : 0);
  endfunction

  // waits, with a watchdog on the shot ports
  task automatic wait_inputs(input int count, input string what);
    while (in_index < count) begin
      @(negedge clk);
      if (cycle - last_move > STALL_CYCLES)
        fatal($sformatf("%s: no shot moved for %0d cycles, %0d of %0d taken, %0d of %0d words out", what, STALL_CYCLES,
                        in_index, in_total, out_index, out_total));
    end
  endtask

  task automatic wait_outputs(input int count, input string what);
    while (out_index < count) begin
      @(negedge clk);
      if (cycle - last_move > STALL_CYCLES)
        fatal($sformatf("%s: no shot moved for %0d cycles, %0d of %0d taken, %0d of %0d words out", what, STALL_CYCLES,
                        in_index, in_total, out_index, out_total));
    end
  endtask

  task automatic between_edges();
    @(negedge clk);
    #(clk_period / 4.0);
  endtask

  // resets
  task automatic both_resets();
    @(negedge clk);
    rst_n = 0;
    rst_reg_n = 0;
    reg_req = 0;
    ready_forbidden = 1;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1;
      end
    join
    core_started = 1;
    reg_started = 1;
  endtask

  // power-up: from any start state both shot handshakes are low from the third rising edge of clk that sees
  // rst_n low, as in every core reset
  task automatic power_up_outputs();
    for (int rising = 1; rising <= CORE_RESET_CYCLES; rising++) begin
      @(posedge clk);
      @(negedge clk);
      if (rising > RESET_SYNC_STAGES && (shot_in_ready !== 1'b0 || shot_out_valid !== 1'b0))
        fail($sformatf("shot_in_ready %b, shot_out_valid %b after rising edge %0d of clk at power-up, with rst_n low from before the first",
                       shot_in_ready, shot_out_valid, rising));
    end
  endtask

  task automatic engine_start();
    reg_write_word(CTRL, ENABLE);
  endtask

  // traffic variation
  task automatic vary_stalls();
    int mode;
    while (out_index < out_total) begin
      @(posedge clk);
      mode = int'(next_random(test_random) % STALL_MODES);
      in_gap_percent = GAP_PERCENT[mode];
      out_ready_percent = READY_PERCENT[mode];
      repeat (50 + next_random(test_random) % 400) @(posedge clk);
    end
    in_gap_percent = 0;
    out_ready_percent = 100;
  endtask

  task automatic traffic_reads();
    logic [31:0] value;
    int index;
    int earlier;
    while (out_index < out_total) begin
      earlier = in_index;
      reg_read_word(SHOTS_IN, value);
      if (value < earlier || value > in_index) fail($sformatf("SHOTS_IN reads %0d while %0d to %0d were taken", value, earlier, in_index));
      earlier = out_index;
      reg_read_word(SHOTS_OUT, value);
      if (value < earlier || value > out_total) fail($sformatf("SHOTS_OUT reads %0d after %0d words moved", value, earlier));
      earlier = unconverged_moved;
      reg_read_word(UNCONVERGED, value);
      if (value < earlier || value > unconverged_moved)
        fail($sformatf("UNCONVERGED reads %0d while %0d to %0d words not converged had moved", value, earlier, unconverged_moved));
      index = next_random(test_random) % CURVE_WORDS;
      reg_expect(CURVE + 16'(index), config_words[KERNEL_WORDS + index], "CURVE read during traffic");
      reg_expect(TOLERANCE, config_words[KERNEL_WORDS + CURVE_WORDS] & 32'hfff, "TOLERANCE read during traffic");
      expect_status(TABLE_ERROR | IDLE, 0, "STATUS during traffic");
      repeat (next_random(test_random) % 50) @(negedge clk_reg);
    end
  endtask

  // runs
  // the sign-off workload, or with +case=NAME another steady stream measured the same way
  task automatic run_workload();
    logic [31:0] value;
    real cycles_per_shot;
    real neighbors;
    string name;
    if (!$value$plusargs("case=%s", name)) name = "workload";
    $display("workload case %s", name);
    open_case(name);
    reg_read_word(ID, id_value);
    check_id(id_value);
    load_tables();
    in_enable = 1;
    engine_start();
    wait_outputs(out_total, "workload");
    if (window_first < 0 || window_last - 1 <= window_first || window_last > out_total) begin
      fail($sformatf("steady-state window %0d to %0d does not fit %0d outputs", window_first, window_last, out_total));
    end else begin
      cycles_per_shot = real'(window_end_cycle - window_start_cycle) / real'(window_last - 1 - window_first);
      neighbors = real'(out_meta[4]) / (3.0 * real'(window_last - window_first));
      $display("FIGURE cycles_per_shot %0.3f", cycles_per_shot);
      $display("FIGURE neighbors_per_shot %0.3f", neighbors);
      $display("FIGURE lanes %0d", id_value[7:0]);
      $display("FIGURE window_start_ns %0.1f", window_start_ns);
      $display("FIGURE window_end_ns %0.1f", window_end_ns);
    end
    final_checks(in_total, out_total, terms_sum, out_meta[6][0], out_meta[7]);
    repeat (1000) @(negedge clk);
  endtask

  task automatic run_idle();
    realtime start_ns;
    open_case("idle");
    load_tables();
    in_enable = 1;
    engine_start();
    repeat (200) @(negedge clk);
    start_ns = $realtime;
    repeat (4000) @(negedge clk);
    $display("FIGURE idle_start_ns %0.1f", start_ns);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    reg_expect(STATUS, 0, "STATUS while enabled with no shots");
    final_checks(0, 0, 0, out_meta[6][0], 0);
  endtask

  task automatic run_stalls();
    open_case(case_name);
    load_tables();
    in_enable = 1;
    engine_start();
    fork
      vary_stalls();
      traffic_reads();
      wait_outputs(out_total, "stalls");
    join
    final_checks(in_total, out_total, terms_sum, out_meta[6][0], out_meta[7]);
    repeat (1000) @(negedge clk);
  endtask

  // a case streamed with no backpressure, then stopped, with the status and counters read exactly
  task automatic run_stream();
    open_case(case_name);
    load_tables();
    in_enable = 1;
    engine_start();
    wait_outputs(out_total, case_name);
    final_checks(in_total, out_total, terms_sum, out_meta[6][0], out_meta[7]);
    reg_write_word(CTRL, ENABLE | STOP);
    ready_forbidden = 1;
    wait_idle("after the stream");
    reg_expect(STATUS, IDLE | sticky_bits(), "STATUS once stopped");
    reg_expect(SHOTS_OUT, in_total, "SHOTS_OUT once stopped");
    reg_expect(TERMS, terms_sum, "TERMS once stopped");
  endtask

  task automatic run_overflow();
    open_case("overflow");
    if (out_meta[6] !== 1) fail("the overflow case does not expect bin_overflow");
    load_tables();
    in_enable = 1;
    engine_start();
    wait_outputs(out_total, "overflow");
    final_checks(in_total, out_total, terms_sum, 1, out_meta[7]);
    reg_expect(STATUS, sticky_bits(), "STATUS after the overflow case");

    // write one to clear
    reg_write_word(STATUS, 0);
    reg_expect(STATUS, sticky_bits(), "STATUS after writing 0");
    reg_write_word(STATUS, IDLE | STRIPE_OPEN | TABLE_ERROR);
    reg_expect(STATUS, sticky_bits(), "STATUS after writing 1 to other bits");
    reg_write_word(STATUS, BIN_OVERFLOW);
    reg_expect(STATUS, sticky_bits() & ~BIN_OVERFLOW, "STATUS after clearing bin_overflow");
  endtask

  // a core reset in mid-traffic, then a new stream from reset
  task automatic run_core_reset(input bit with_reg_reset);
    int reset_point;
    logic [31:0] value;
    open_case("small");
    load_tables();
    out_ready_percent = 60;
    in_enable = 1;
    engine_start();
    if (out_total < 2) fatal("the small case has fewer than two outputs");
    reset_point = 1 + int'(next_random(test_random) % (out_total - 1));
    wait_outputs(reset_point, "before the reset");
    repeat (next_random(test_random) % 8) @(negedge clk);

    @(negedge clk);
    rst_n = 0;
    ready_forbidden = 1;
    if (with_reg_reset) begin
      rst_reg_n = 0;
      reg_req = 0;
    end
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1;
      end
      if (with_reg_reset) begin
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1;
      end

      // words still move until the reset shows at the ports, and belong to the old stream
      begin
        repeat (RESET_SYNC_STAGES + 1) @(posedge clk);
        @(negedge clk);
        $display("core reset after %0d of %0d words", out_index, out_total);
        load_input("small/b");
        load_expected("small/b");
        load_config("small/b");
        out_ready_percent = 100;
      end
    join
    reg_access(0, CTRL, 0, 1, value);
    if (value !== 0) fail($sformatf("CTRL reads %h in the first access after the reset", value));

    // reset state
    reg_expect(STATUS, 0, "STATUS after the reset");
    reg_expect(TOLERANCE, 0, "TOLERANCE after the reset");
    reg_expect(SHOTS_IN, 0, "SHOTS_IN after the reset");
    reg_expect(SHOTS_OUT, 0, "SHOTS_OUT after the reset");
    reg_expect(TERMS, 0, "TERMS after the reset");
    reg_expect(UNCONVERGED, 0, "UNCONVERGED after the reset");
    reg_expect(CURVE, 0, "CURVE[0] after the reset");
    reg_expect(CURVE + 16'(CURVE_WORDS - 1), 0, "CURVE[15] after the reset");

    // phase b from reset
    load_tables();
    engine_start();
    wait_outputs(out_total, "after the reset");
    final_checks(in_total, out_total, terms_sum, out_meta[6][0], out_meta[7]);
  endtask

  // a core reset in each clk cycle of a read of ID
  task automatic core_reset_during_transfers();
    logic [31:0] value;
    reg_read_word(ID, id_value);
    for (int offset = 0; offset < 140; offset++) begin
      fork
        begin
          reg_access(0, ID, 0, 0, value);
          if (value !== id_value) fail($sformatf("ID reads %h with a core reset %0d cycles into the access", value, offset));
        end
        begin
          @(posedge reg_req);
          repeat (offset) @(negedge clk);
          rst_n = 0;
          ready_forbidden = 1;
          repeat (CORE_RESET_CYCLES) @(negedge clk);
          rst_n = 1;
        end
      join
    end
    reg_expect(CTRL, 0, "CTRL after the resets");
  endtask

  // An access that meets a core reset, then the host's next access at once. With after_ack set, rst_n falls
  // start falling clk edges after the host sees reg_ack, and the host lowers reg_req delay clk cycles after
  // rst_n rises. Otherwise rst_n falls delay clk cycles after the clk_reg edge that takes the request, and the
  // host lowers reg_req two clk_reg cycles after it first sees reg_ack. An acknowledge that rises again after
  // it fell is a service after the reset.
  task automatic request_across_reset(input bit after_ack, input int start, input int delay, input int reset_cycles,
                                      input bit old_write, input bit next_write, inout int served_again);
    string trial;
    string old_name;
    logic [31:0] old_data;
    logic [31:0] value;
    logic level;
    logic level_before;
    int rises;
    int cycles;
    int lower_cycle;
    bit dropped;
    bit again;
    bit reset_started;

    if (old_write) old_name = "CTRL write";
    else old_name = "TOLERANCE read";
    if (after_ack)
      trial = $sformatf("%s with rst_n asserted at falling clk edge %0d after reg_ack was seen and reg_req lowered %0d clk cycles after rst_n rose",
                        old_name, start, delay);
    else
      trial = $sformatf("%s with rst_n asserted %0d clk cycles after the clk_reg edge that took reg_req, for %0d cycles",
                        old_name, delay, reset_cycles);
    old_data = ENABLE | STOP;

    // tolerance before the reset, written while idle
    if (!old_write) begin
      reg_write_word(CTRL, STOP);
      wait_idle("before a read across a core reset");
      reg_write_word(TOLERANCE, HELD_TOLERANCE);
    end

    @(negedge clk_reg);
    reg_write = old_write;
    reg_addr = old_write ? CTRL : TOLERANCE;
    reg_wdata = old_write ? old_data : 0;
    reg_req = 1;
    core_reset_in_request = 0;
    rises = 0;
    dropped = 0;
    again = 0;
    reset_started = 0;
    level_before = 0;
    lower_cycle = -1;
    fork
      // core reset
      begin
        if (after_ack) begin
          wait (rises > 0);
          repeat (start) @(negedge clk);
        end else begin
          @(posedge clk_reg);
          #(delay * clk_period);
        end
        rst_n = 0;
        reset_started = 1;
        ready_forbidden = 1;
        if (after_ack) begin
          repeat (reset_cycles) @(negedge clk);
          rst_n = 1;
          repeat (delay) @(negedge clk);
          reg_req = 0;
        end else begin
          #(reset_cycles * clk_period);
          rst_n = 1;
        end
      end

      // host, which takes the access as finished once it has lowered reg_req and seen reg_ack low
      begin
        cycles = 0;
        forever begin
          @(posedge clk_reg);
          cycles++;
          if (cycles > REG_TIMEOUT_CYCLES)
            fatal($sformatf("%s: reg_ack not low within %0d clk_reg cycles", trial, REG_TIMEOUT_CYCLES));
          level = reg_ack;
          if (level && !level_before) begin
            rises++;
            again = dropped;
            if (rises > 2)
              fail($sformatf("%s: reg_ack rose %0d times for one request", trial, rises));
            else if (!old_write && again && reg_rdata !== 0)
              fail($sformatf("%s: the read served again after the reset returns %h, expected 00000000", trial, reg_rdata));
            else if (!old_write && !again && !reset_started && reg_rdata !== HELD_TOLERANCE)
              fail($sformatf("%s: the read returns %h, expected %h", trial, reg_rdata, HELD_TOLERANCE));
            else if (!old_write && !again && reg_rdata !== HELD_TOLERANCE && reg_rdata !== 0)
              fail($sformatf("%s: the read returns %h, expected %h or 00000000", trial, reg_rdata, HELD_TOLERANCE));
            if (!after_ack && rises == 1) lower_cycle = cycles + LOWER_AFTER_ACK;
          end else if (!level && level_before && reg_req) begin
            dropped = 1;
          end
          if (!reg_req && !level) break;
          level_before = level;
          if (cycles == lower_cycle) begin
            if (!reset_started) fatal($sformatf("%s: the host would lower reg_req before rst_n falls", trial));
            @(negedge clk_reg);
            reg_req = 0;
          end
        end
      end
    join
    if (again) served_again++;

    // next access, on the next falling clk_reg edge, or a cycle later as a slower host would
    if (!after_ack) @(negedge clk_reg);
    if (next_write) begin
      reg_access(1, CTRL, STOP, 0, value);
      reg_read_word(CTRL, value);
      if (value !== STOP) fail($sformatf("CTRL reads %h after a write of %h that followed a %s", value, STOP, trial));
    end else begin
      reg_access(0, ID, 0, 0, value);
      if (value !== ID_VALUE) fail($sformatf("ID reads %h in the access that followed a %s", value, trial));
      if (old_write && again) begin
        reg_read_word(CTRL, value);
        if (value !== old_data) fail($sformatf("CTRL reads %h after a %s, served again", value, trial));
      end
    end
  endtask

  // reg_req falls across the clk side's hold-off after a core reset, once as the host sees reg_ack before the
  // reset and once as it sees it while the reset lowers it, each for a read and a write, then a read and a write
  task automatic core_reset_withdrawn_requests();
    int served_again;
    int trials;
    served_again = 0;
    trials = 0;
    for (int kind = 0; kind < 4; kind++) begin
      for (int start = 0; start < RESET_STARTS; start++) begin
        for (int delay = 0; delay <= LOWER_DELAY_MAX; delay += LOWER_DELAY_STEP) begin
          request_across_reset(1, RESET_START_EDGES[start], delay, CORE_RESET_CYCLES, kind[1], kind[0], served_again);
          trials++;
        end
      end
      for (int delay = 1; delay <= FALL_OFFSET_MAX; delay++) begin
        request_across_reset(0, 0, delay, LONG_RESET_CYCLES, kind[1], kind[0], served_again);
        trials++;
      end
    end
    $display("requests across a core reset: %0d trials, %0d served again", trials, served_again);
  endtask

  // A write of CTRL that the clk_reg side has taken when rst_n falls, delay clk cycles after the clk_reg edge
  // that takes the request, and that the host withdraws at the first falling clk_reg edge of the reset. The
  // core side never acts on a request forwarded before the reset, and reg_req fell long before the hold-off
  // ended, so after the hold-off CTRL reads its reset value; a write performed before the reset is cleared by
  // it. The host waits out the hold-off before its next access, so that the holding registers still hold
  // the write when the core side starts to take requests.
  task automatic core_reset_withdrawn_writes();
    logic [31:0] value;
    for (int delay = 0; delay <= FALL_OFFSET_MAX; delay++) begin
      reg_write_word(CTRL, 0);
      @(negedge clk_reg);
      reg_write = 1;
      reg_addr = CTRL;
      reg_wdata = STOP;
      reg_req = 1;
      core_reset_in_request = 0;
      @(posedge clk_reg);
      #(delay * clk_period);
      rst_n = 0;
      ready_forbidden = 1;
      fork
        begin
          #(LONG_RESET_CYCLES * clk_period);
          rst_n = 1;
        end
        begin
          @(negedge clk_reg);
          reg_req = 0;
        end
      join
      if (reg_req !== 1'b0) fatal("the host did not lower reg_req while rst_n was low");
      wait (reg_ack === 1'b0);
      repeat (HOLD_OFF_CYCLES + RESET_SYNC_STAGES + 2 * int'(REG_PERIOD_NS / clk_period)) @(negedge clk);
      reg_read_word(CTRL, value);
      if (value !== 0)
        fail($sformatf("CTRL reads %h after a write of %h withdrawn during a core reset that fell %0d clk cycles after the request was taken",
                       value, STOP, delay));
    end
  endtask

  // register-port resets in each cycle of a transfer, with the engine running
  task automatic reg_resets_during_transfers();
    logic [31:0] value;
    bit done;
    for (int offset = 0; offset < 24; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        if (kind == 0) reg_transfer(0, CURVE + 16'(offset % CURVE_WORDS), 0, 0, offset, value, done);
        else reg_transfer(1, CTRL, ENABLE, 0, offset, value, done);
        if (done) @(negedge clk_reg);
        if (kind == 0 && done && value !== config_words[KERNEL_WORDS + offset % CURVE_WORDS])
          fail($sformatf("CURVE read completed before a register-port reset reads %h", value));
        rst_reg_n = 0;
        reg_req = 0;
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1;
        reg_access(0, ID, 0, 1, value);
        if (value !== id_value)
          fail($sformatf("ID reads %h in the first access after a register-port reset at cycle %0d", value, offset));
        reg_expect(CTRL, ENABLE, "CTRL after a register-port reset");
      end
    end
  endtask

  task automatic run_reg_reset();
    open_case("mixed");
    reg_read_word(ID, id_value);
    load_tables();
    out_ready_percent = 80;
    in_enable = 1;
    engine_start();
    fork
      reg_resets_during_transfers();
      wait_outputs(out_total, "register-port resets");
    join
    final_checks(in_total, out_total, terms_sum, out_meta[6][0], out_meta[7]);
  endtask

  // table writes and stop against an open stripe, then a reload while idle
  task automatic run_tables();
    logic [31:0] config_a [CONFIG_WORDS];
    int shots_a;
    int words_a;
    logic [31:0] terms_a;
    logic [31:0] unconverged_a;
    int pause;

    open_case("reload");
    config_a = config_words;
    shots_a = in_total;
    words_a = out_total;
    terms_a = terms_sum;
    unconverged_a = out_meta[7];
    load_tables();
    pause = in_total / 4;
    if (pause < 2) fatal("the reload case is too short");
    in_limit = pause;
    in_enable = 1;
    engine_start();
    wait_inputs(pause, "first shots of the stripe");
    expect_status(STRIPE_OPEN | IDLE, STRIPE_OPEN, "STATUS with a stripe open");

    // kernel write during the stripe
    reg_write_word(KERNEL + 16'd7, ~config_a[7]);
    if (last_ack_cycles > REG_AT_ONCE_CYCLES) fail($sformatf("KERNEL write took %0d clk_reg cycles", last_ack_cycles));
    expect_status(TABLE_ERROR, TABLE_ERROR, "STATUS after a KERNEL write during a stripe");
    reg_write_word(STATUS, TABLE_ERROR);
    expect_status(TABLE_ERROR, 0, "STATUS after clearing table_error");

    // kernel read during the stripe
    reg_expect(KERNEL + 16'd7, 0, "KERNEL read during a stripe");
    if (last_ack_cycles > REG_AT_ONCE_CYCLES) fail($sformatf("KERNEL read took %0d clk_reg cycles", last_ack_cycles));
    expect_status(TABLE_ERROR, TABLE_ERROR, "STATUS after a KERNEL read during a stripe");
    reg_write_word(STATUS, TABLE_ERROR);

    // curve and tolerance during the stripe
    reg_write_word(CURVE + 16'd3, ~config_a[KERNEL_WORDS + 3]);
    expect_status(TABLE_ERROR, TABLE_ERROR, "STATUS after a CURVE write during a stripe");
    reg_write_word(STATUS, TABLE_ERROR);
    reg_expect(CURVE + 16'd3, config_a[KERNEL_WORDS + 3], "CURVE read during a stripe");
    reg_write_word(TOLERANCE, ~config_a[KERNEL_WORDS + CURVE_WORDS]);
    expect_status(TABLE_ERROR, TABLE_ERROR, "STATUS after a TOLERANCE write during a stripe");
    reg_write_word(STATUS, TABLE_ERROR);
    reg_expect(TOLERANCE, config_a[KERNEL_WORDS + CURVE_WORDS] & 32'hfff, "TOLERANCE read during a stripe");
    expect_status(TABLE_ERROR, 0, "STATUS after the table checks");

    // stop during the stripe takes effect after eos
    reg_write_word(CTRL, ENABLE | STOP);
    expect_status(STRIPE_OPEN | IDLE, STRIPE_OPEN, "STATUS with stop set during a stripe");
    in_limit = in_total;
    wait_inputs(in_total, "rest of the stripe after stop");
    ready_forbidden = 1;
    in_blocked = 1;
    load_input("reload/b");
    expect_status(STRIPE_OPEN | IDLE, 0, "STATUS while draining after eos");
    wait_outputs(out_total, "drain of the first stripe");
    wait_idle("after the first stripe");
    reg_expect(KERNEL + 16'd7, config_a[7], "KERNEL entry written during the stripe");

    // reload while idle
    load_config("reload/b");
    load_tables();
    reg_expect(KERNEL + 16'd7, config_words[7], "KERNEL entry after the reload");
    between_edges();
    load_expected("reload/b");
    in_blocked = 0;
    engine_start();
    wait_outputs(out_total, "second stripe");
    final_checks(shots_a + in_total, words_a + out_total, terms_a + terms_sum, out_meta[6][0], unconverged_a + out_meta[7]);

    // stop with no stripe open takes effect at once
    expect_status(STRIPE_OPEN | IDLE, 0, "STATUS after the second stripe");
    reg_write_word(CTRL, ENABLE | STOP);
    ready_forbidden = 1;
    expect_status(STRIPE_OPEN | IDLE, IDLE, "STATUS after stop with no stripe open");
    in_blocked = 1;
    load_input("reload/b");
    repeat (500) @(negedge clk);
  endtask

  // output held not ready across a drain
  task automatic run_output_hold();
    int pulses;
    open_case("small");
    load_tables();
    out_manual = 1;
    shot_out_ready = 0;
    in_enable = 1;
    engine_start();
    wait_inputs(in_total, "input with the output held");
    repeat (3000) @(negedge clk);
    if (shot_out_valid !== 1'b1) fail("no word offered after a long hold");
    pulses = 0;
    while (out_index < out_total) begin
      if (out_index == out_total - 2 || out_index == out_total - 1) begin
        repeat (3000) @(negedge clk);
        if (shot_out_valid !== 1'b1) fail($sformatf("word %0d not offered after a hold past the drain", out_index));
      end else begin
        repeat (30) @(negedge clk);
      end
      shot_out_ready = 1;
      @(negedge clk);
      shot_out_ready = 0;
      pulses++;
      if (pulses > 4 * out_total) fatal($sformatf("only %0d of %0d words out after %0d pulses", out_index, out_total, pulses));
    end
    shot_out_ready = 1;
    repeat (2000) @(negedge clk);
    final_checks(in_total, out_total, terms_sum, out_meta[6][0], out_meta[7]);
  endtask

  // output held, and words passed one at a time
  task automatic hold_output();
    @(negedge clk);
    out_manual = 1;
    shot_out_ready = 0;
  endtask

  task automatic release_output();
    @(negedge clk);
    out_manual = 0;
  endtask

  task automatic offer_word(input bit converged, input string what);
    forever begin
      if (out_index >= out_total) fatal($sformatf("%s: no word left with bit 97 at %0d", what, converged));
      while (shot_out_valid !== 1'b1) begin
        @(negedge clk);
        if (cycle - last_move > STALL_CYCLES) fatal($sformatf("%s: no word offered for %0d cycles", what, STALL_CYCLES));
      end
      if (shot_out_data[97] === converged) break;
      shot_out_ready = 1;
      @(negedge clk);
      shot_out_ready = 0;
    end
    repeat (4) @(negedge clk);
  endtask

  // one access, with the offered word moving at the clk rising edge after the offset-th falling edge from reg_req
  task automatic edge_trial(input bit write, input logic [15:0] address, input logic [31:0] data, input int offset,
                            output logic [31:0] read_data);
    fork
      reg_access(write, address, data, 0, read_data);
      begin
        @(posedge reg_req);
        repeat (offset) @(negedge clk);
        shot_out_ready = 1;
        @(negedge clk);
        shot_out_ready = 0;
      end
    join
    repeat (4) @(negedge clk);
  endtask

  // Reads of SHOTS_OUT with a word moving at each offset find the edge at which read data is taken. A write is
  // taken to act at the edge where a read issued at the same time takes its data, so at the first offset that
  // such a read misses, the set of STATUS.unconverged falls on the edge of the clear.
  task automatic convergence_edges(input int shots_before, input int words_before, input logic [31:0] terms_before,
                                   input logic [31:0] unconverged_before);
    bit counted [EDGE_OFFSETS];
    int edge_offset;
    int count;
    int left;
    string note;
    logic [31:0] value;

    in_enable = 0;
    open_case("margin");
    if (first_unconverged < EDGE_OFFSETS + 8 || out_meta[7] < 6 * EDGE_WINDOW + 4)
      fatal("the margin case has too few words before or after its first word that is not converged");
    load_tables();
    in_enable = 1;
    engine_start();
    wait_outputs(first_unconverged - EDGE_OFFSETS - 8, "converged words of the margin case");
    hold_output();
    expect_status(NOT_CONVERGED, 0, "STATUS with converged words only");
    reg_expect(UNCONVERGED, unconverged_before, "UNCONVERGED with converged words only");

    // edge of the read data
    for (int offset = 0; offset < EDGE_OFFSETS; offset++) begin
      offer_word(1, "SHOTS_OUT trials");
      count = words_before + out_index;
      edge_trial(0, SHOTS_OUT, 0, offset, value);
      if (value !== count && value !== count + 1)
        fail($sformatf("SHOTS_OUT reads %0d with word %0d moving at offset %0d", value, count, offset));
      counted[offset] = value == count + 1;
    end
    edge_offset = -1;
    for (int offset = 0; offset < EDGE_OFFSETS; offset++) begin
      if (!counted[offset] && edge_offset < 0) edge_offset = offset;
      if (counted[offset] && edge_offset >= 0)
        fail($sformatf("SHOTS_OUT counts a word moved at offset %0d in the read but not one moved at %0d", offset, edge_offset));
    end
    if (edge_offset < EDGE_WINDOW || edge_offset + EDGE_WINDOW >= EDGE_OFFSETS)
      fatal($sformatf("SHOTS_OUT trials find no edge of the read data inside the offsets (%0d)", edge_offset));
    $display("read data taken at the edge that counts a word moved at offset %0d", edge_offset - 1);

    // converged words do not set the bit
    offer_word(0, "first word not converged");
    expect_status(NOT_CONVERGED, 0, "STATUS before the first word that is not converged");

    // count and set against reads and the clear, around the edge
    for (int offset = edge_offset - EDGE_WINDOW; offset <= edge_offset + EDGE_WINDOW; offset++) begin
      offer_word(0, "UNCONVERGED trials");
      count = unconverged_moved;
      edge_trial(0, UNCONVERGED, 0, offset, value);
      if (value !== count && value !== count + 1)
        fail($sformatf("UNCONVERGED reads %0d with word %0d not converged moving at offset %0d", value, count, offset));
      else if ((value == count + 1) != counted[offset])
        fail($sformatf("UNCONVERGED %s a word moved at offset %0d, and SHOTS_OUT %s", value == count + 1 ? "counts" : "misses",
                       offset, counted[offset] ? "counts it" : "misses it"));

      reg_write_word(STATUS, NOT_CONVERGED);
      offer_word(0, "STATUS read trials");
      edge_trial(0, STATUS, 0, offset, value);
      if (value[4] !== counted[offset])
        fail($sformatf("STATUS.unconverged reads %0d with a word not converged moving at offset %0d, and SHOTS_OUT %s", value[4],
                       offset, counted[offset] ? "counts it" : "misses it"));

      offer_word(0, "STATUS clear trials");
      edge_trial(1, STATUS, NOT_CONVERGED, offset, value);
      reg_read_word(STATUS, value);
      note = offset == edge_offset ? "set and clear at one edge" : "set and clear at different edges";
      if (value[4] !== !counted[offset])
        fail($sformatf("STATUS.unconverged reads %0d after a clear with a word not converged moving at offset %0d, %s",
                       value[4], offset, note));
    end

    // sticky bit, write one to clear, and a read-only count, with no word moving
    reg_expect(UNCONVERGED, unconverged_moved, "UNCONVERGED after the trials");
    reg_write_word(UNCONVERGED, '1);
    reg_expect(UNCONVERGED, unconverged_moved, "UNCONVERGED after writing ones");
    reg_write_word(UNCONVERGED, 0);
    reg_expect(UNCONVERGED, unconverged_moved, "UNCONVERGED after writing 0");
    expect_status(NOT_CONVERGED, NOT_CONVERGED, "STATUS after the trials");
    reg_write_word(STATUS, 0);
    expect_status(NOT_CONVERGED, NOT_CONVERGED, "STATUS after writing 0");
    reg_write_word(STATUS, ~NOT_CONVERGED);
    expect_status(NOT_CONVERGED, NOT_CONVERGED, "STATUS after writing 1 to other bits");
    reg_write_word(STATUS, NOT_CONVERGED);
    expect_status(NOT_CONVERGED, 0, "STATUS after clearing unconverged");
    reg_expect(UNCONVERGED, unconverged_moved, "UNCONVERGED after clearing STATUS.unconverged");

    // the rest of the stripe sets the bit again, and its last words are converged
    left = 0;
    for (int i = out_index; i < out_total; i++) left += !out_words[i][97];
    if (left == 0 || !out_words[out_total - 1][97])
      fatal("the margin case needs a word that is not converged after the trials and a converged last word");
    release_output();
    wait_outputs(out_total, "rest of the margin case");
    final_checks(shots_before + in_total, words_before + out_total, terms_before + terms_sum, out_meta[6][0],
                 unconverged_before + out_meta[7]);
  endtask

  // a core reset alone with words not converged counted and a stripe open
  task automatic core_reset_with_unconverged();
    logic [31:0] value;
    int earlier;
    in_enable = 0;
    open_case("margin");
    if (first_unconverged < 0) fatal("the margin case has no word that is not converged");
    load_tables();
    out_ready_percent = 100;
    in_enable = 1;
    engine_start();
    wait_outputs(first_unconverged + 8 + int'(next_random(test_random) % 8), "words before the core reset");
    earlier = unconverged_moved;
    reg_read_word(UNCONVERGED, value);
    if (value == 0 || value < earlier || value > unconverged_moved)
      fail($sformatf("UNCONVERGED reads %0d while %0d to %0d words not converged had moved", value, earlier, unconverged_moved));
    expect_status(STRIPE_OPEN | NOT_CONVERGED, STRIPE_OPEN | NOT_CONVERGED, "STATUS before the core reset");

    @(negedge clk);
    rst_n = 0;
    ready_forbidden = 1;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1;
      end
      begin
        repeat (RESET_SYNC_STAGES + 1) @(posedge clk);
        @(negedge clk);
        $display("core reset after %0d of %0d words, %0d of them not converged", out_index, out_total, unconverged_moved);
        in_limit = in_index;
        in_restart = 1;
        out_total = out_index;
      end
    join
    reg_access(0, UNCONVERGED, 0, 1, value);
    if (value !== 0) fail($sformatf("UNCONVERGED reads %h in the first access after the core reset", value));
    reg_expect(STATUS, 0, "STATUS after the core reset");
    reg_expect(SHOTS_OUT, 0, "SHOTS_OUT after the core reset");
  endtask

  // a register-port reset alone once the case has counted words not converged
  task automatic reg_reset_with_unconverged();
    logic [31:0] value;
    if (out_meta[7] == 0) fatal("the register-port reset case has no word that is not converged");
    @(negedge clk_reg);
    rst_reg_n = 0;
    reg_req = 0;
    repeat (REG_RESET_CYCLES) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1;
    reg_access(0, UNCONVERGED, 0, 1, value);
    if (value !== out_meta[7])
      fail($sformatf("UNCONVERGED reads %0d in the first access after a register-port reset, expected %0d", value, out_meta[7]));
    expect_status(NOT_CONVERGED, NOT_CONVERGED, "STATUS after a register-port reset");
  endtask

  task automatic run_registers();
    logic [31:0] pattern;
    logic [15:0] unmapped [15];

    // reset values
    reg_expect(CTRL, 0, "CTRL reset value");
    reg_expect(STATUS, 0, "STATUS reset value");
    reg_expect(TOLERANCE, 0, "TOLERANCE reset value");
    reg_expect(SHOTS_IN, 0, "SHOTS_IN reset value");
    reg_expect(SHOTS_OUT, 0, "SHOTS_OUT reset value");
    reg_expect(TERMS, 0, "TERMS reset value");
    reg_expect(UNCONVERGED, 0, "UNCONVERGED reset value");
    reg_read_word(ID, id_value);
    check_id(id_value);
    if (id_value !== ID_VALUE) fail($sformatf("ID reads %h, expected %h", id_value, ID_VALUE));
    for (int i = 0; i < CURVE_WORDS; i++) reg_expect(CURVE + 16'(i), 0, "CURVE reset value");

    // read-only registers ignore writes
    reg_write_word(ID, ~id_value);
    reg_expect(ID, id_value, "ID after a write");
    reg_write_word(SHOTS_IN, '1);
    reg_write_word(SHOTS_OUT, '1);
    reg_write_word(TERMS, '1);
    reg_write_word(UNCONVERGED, '1);
    reg_expect(SHOTS_IN, 0, "SHOTS_IN after a write");
    reg_expect(SHOTS_OUT, 0, "SHOTS_OUT after a write");
    reg_expect(TERMS, 0, "TERMS after a write");
    reg_expect(UNCONVERGED, 0, "UNCONVERGED after a write");

    // control
    reg_write_word(CTRL, STOP);
    expect_status('1, IDLE, "STATUS after stop with no stripe open");
    reg_expect(CTRL, STOP, "CTRL after writing stop");
    reg_write_word(CTRL, ENABLE | STOP);
    reg_expect(CTRL, ENABLE | STOP, "CTRL after writing enable and stop");
    reg_write_word(CTRL, 32'hffff_fffe);
    reg_expect(CTRL, STOP, "CTRL after writing unused bits");

    // tolerance
    reg_write_word(TOLERANCE, 32'hffff_ffff);
    reg_expect(TOLERANCE, 32'h0000_0fff, "TOLERANCE after writing ones");
    reg_write_word(TOLERANCE, 32'h5555_5a5a);
    reg_expect(TOLERANCE, 32'h0000_0a5a, "TOLERANCE pattern");
    reg_write_word(TOLERANCE, 32'haaaa_a5a5);
    reg_expect(TOLERANCE, 32'h0000_05a5, "TOLERANCE pattern");

    // curve and kernel, every entry its own value
    for (int i = 0; i < CURVE_WORDS; i++) reg_write_word(CURVE + 16'(i), {~8'(i), 8'(i) ^ 8'h3c, 8'(i) ^ 8'ha5, 8'(i)});
    for (int i = 0; i < CURVE_WORDS; i++) reg_expect(CURVE + 16'(i), {~8'(i), 8'(i) ^ 8'h3c, 8'(i) ^ 8'ha5, 8'(i)}, "CURVE pattern");
    for (int i = 0; i < KERNEL_WORDS; i++) reg_write_word(KERNEL + 16'(i), {8'(i) ^ 8'h5a, ~8'(i), 8'(i), 8'(i) ^ 8'hc3});
    for (int i = 0; i < KERNEL_WORDS; i++) reg_expect(KERNEL + 16'(i), {8'(i) ^ 8'h5a, ~8'(i), 8'(i), 8'(i) ^ 8'hc3}, "KERNEL pattern");
    expect_status('1, IDLE, "STATUS after the table patterns");

    // unmapped addresses
    unmapped = '{16'h0009, 16'h0008, 16'h000f, 16'h0010, 16'h0100, 16'h0fff, 16'h1100, 16'h1fff, 16'h2010, 16'h20ff,
                 16'h3000, 16'h8000, 16'h8006, 16'h9001, 16'hffff};
    foreach (unmapped[i]) begin
      reg_write_word(unmapped[i], '1);
      reg_expect(unmapped[i], 0, "unmapped address");
    end
    reg_expect(CTRL, STOP, "CTRL after unmapped writes");
    reg_expect(TOLERANCE, 32'h0000_05a5, "TOLERANCE after unmapped writes");
    reg_expect(CURVE, {~8'd0, 8'h3c, 8'ha5, 8'd0}, "CURVE[0] after unmapped writes");
    reg_expect(CURVE + 16'd15, {~8'd15, 8'd15 ^ 8'h3c, 8'd15 ^ 8'ha5, 8'd15}, "CURVE[15] after unmapped writes");
    reg_expect(KERNEL, {8'h5a, 8'hff, 8'h00, 8'hc3}, "KERNEL[0] after unmapped writes");
    reg_expect(KERNEL + 16'd255, {8'ha5, 8'h00, 8'hff, 8'h3c}, "KERNEL[255] after unmapped writes");
    expect_status('1, IDLE, "STATUS after unmapped writes");

    // table_error, write one to clear
    reg_write_word(CTRL, ENABLE);
    reg_write_word(KERNEL + 16'd9, 0);
    reg_expect(STATUS, TABLE_ERROR, "STATUS after a KERNEL write while enabled");
    reg_write_word(STATUS, 0);
    reg_expect(STATUS, TABLE_ERROR, "STATUS after writing 0");
    reg_write_word(STATUS, BIN_OVERFLOW | IDLE | STRIPE_OPEN);
    reg_expect(STATUS, TABLE_ERROR, "STATUS after writing 1 to other bits");
    reg_write_word(STATUS, TABLE_ERROR);
    reg_expect(STATUS, 0, "STATUS after clearing table_error");

    // counters after a small case
    open_case("small");
    load_tables();
    in_enable = 1;
    engine_start();
    wait_outputs(out_total, "small case");
    final_checks(in_total, out_total, terms_sum, out_meta[6][0], out_meta[7]);
    pattern = sticky_bits();
    reg_expect(STATUS, pattern, "STATUS after the small case");
    convergence_edges(in_total, out_total, terms_sum, out_meta[7]);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    last_move = 0;
    in_total = 0;
    in_limit = 0;
    in_index = 0;
    in_gap_percent = 0;
    in_enable = 0;
    in_restart = 0;
    in_blocked = 0;
    in_taken = 0;
    ready_forbidden = 1;
    out_total = 0;
    out_index = 0;
    unconverged_moved = 0;
    first_unconverged = -1;
    out_ready_percent = 100;
    out_manual = 0;
    out_waiting = 0;
    window_first = -1;
    window_last = -1;
    window_start_cycle = 0;
    window_end_cycle = 0;
    core_started = 0;
    reg_started = 0;
    core_reset_in_request = 0;
    last_ack_cycles = 0;
    shot_in_valid = 0;
    shot_in_data = 0;
    shot_out_ready = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = "mixed";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    if (!$value$plusargs("limit_ns=%f", run_limit_ns)) run_limit_ns = 2.0e6;
    test_random = 32'h9e37_79b9 ^ seed;
    input_random = 32'h85eb_ca6b ^ (seed << 8);
    output_random = 32'hc2b2_ae35 ^ (seed << 16);
    void'(next_random(test_random));

    // clk_reg phase: a whole number of clk periods plus a fraction away from both clk edges
    reg_phase = clk_period * (real'(seed % 9) + 0.1 + 0.3 * real'((seed * 5) % 7) / 7.0);

    // power-on: the resets fall before the first clock edge, so the asynchronous assertion acts from any start state
    rst_n = 1;
    rst_reg_n = 1;
    #(clk_period / 8.0);
    rst_n = 0;
    rst_reg_n = 0;
    rst_n_at_clk = '0;
    rst_n_at_clk_reg = '0;
    rst_reg_n_at_clk_reg = '0;
    req_at_clk_reg = '0;
    ack_before = 0;
    rdata_before = 0;

    fork
      forever #(clk_period / 2.0) clk = !clk;
      begin
        #(reg_phase);
        forever #(REG_PERIOD_NS / 2.0) clk_reg = !clk_reg;
      end
      begin
        #(run_limit_ns);
        fatal($sformatf("run time limit of %0.0f ns reached", run_limit_ns));
      end
    join_none
    fork
      power_up_outputs();
    join_none

    $display("test %s, seed %0d, clk period %0.3f ns, clk_reg phase %0.3f ns", test_name, seed, clk_period, reg_phase);
    both_resets();
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "stalls": run_stalls();
      "stream": run_stream();
      "overflow": run_overflow();
      "core_reset": begin
        run_core_reset(0);
        core_reset_during_transfers();
        core_reset_withdrawn_requests();
        core_reset_withdrawn_writes();
        core_reset_with_unconverged();
      end
      "reg_reset": begin
        run_reg_reset();
        reg_reset_with_unconverged();
      end
      "both_resets": run_core_reset(1);
      "tables": run_tables();
      "output_hold": run_output_hold();
      "registers": run_registers();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
