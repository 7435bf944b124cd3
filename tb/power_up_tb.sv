`timescale 1ns/1ps

module power_up_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real CLK_REG_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int RESET_SYNC_STAGES = 2;
  localparam int WATCH_CYCLES = 200;
  localparam int HOLD_OFF_CYCLES = 64;
  localparam int HOLD_OFF_ACK_CYCLES = 5;
  localparam int REG_RESET_ACK_CYCLES = 7;
  localparam int ACCESS_LIMIT_CYCLES = 40;
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [31:0] STOP = 32'h0000_0002;
  localparam logic [31:0] READ_DATA_START = 32'h86a6_08f3;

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
  // the first rising edge of clk is at half a period, after the start state is in place
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(0.37 * CLK_PERIOD);
    forever #(CLK_REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  // start state
  // The simulator starts every flop at 0, so the root gate's enable and every term that could open the gate
  // are low. The core reset synchronizer starts released, which lets the reset act at the latest edge that
  // the interface allows, and the output buffer starts holding a word. In the register port the first stage
  // of the acknowledge synchronizer starts set, as after an acknowledge, and the core side's read data
  // register, which no reset clears, starts with a word that CTRL never holds. The flops are set by force
  // and release, so each keeps its value until its first clock edge.
  initial begin
    force dut.u_core_reset_sync.capture = 1'b1;
    force dut.u_core_reset_sync.released = 1'b1;
    force dut.u_shot_emit.u_output_skid.out_valid = 1'b1;
    force dut.u_reg_port.u_acknowledge_sync.capture = 1'b1;
    force dut.u_reg_port.read_data = READ_DATA_START;
    #(CLK_PERIOD / 8);
    release dut.u_core_reset_sync.capture;
    release dut.u_core_reset_sync.released;
    release dut.u_shot_emit.u_output_skid.out_valid;
    release dut.u_reg_port.u_acknowledge_sync.capture;
    release dut.u_reg_port.read_data;
  end

  // edges
  // both handshakes are sampled between rising edges of clk; the core reset must hold them low from the
  // third rising edge that sees rst_n low, and the emptied engine keeps them low after its release
  string check_name = "power-up";
  int rising = 0;
  int late_edges = 0;
  bit start_in_place = 1'b0;

  always @(posedge clk) rising++;

  always @(negedge clk) begin
    if (rising <= CORE_RESET_CYCLES + WATCH_CYCLES) begin
      if (rising <= RESET_SYNC_STAGES + 2) begin
        $display("power-up: after rising edge %0d, rst_n %b, shot_in_ready %b, shot_out_valid %b", rising, rst_n,
                 shot_in_ready, shot_out_valid);
      end
      if (rising > RESET_SYNC_STAGES && (shot_in_ready !== 1'b0 || shot_out_valid !== 1'b0)) begin
        if (late_edges < 10) begin
          $display("power-up: shot_in_ready %b, shot_out_valid %b after rising edge %0d of clk, rst_n low from before the first",
                   shot_in_ready, shot_out_valid, rising);
        end
        late_edges++;
      end
    end
  end

  // register port
  // The first access starts at the first falling edge of clk_reg at or after the release of both resets, as
  // the interface allows. Rules of the interface specification ("Resets"): the access waits with reg_ack
  // low and is served after the hold-off, against the reset state, so no rising edge of clk_reg samples
  // reg_ack high before HOLD_OFF_CYCLES clk cycles after rst_n rises, and the first that does comes at most
  // HOLD_OFF_ACK_CYCLES clk_reg cycles after the hold-off and at most REG_RESET_ACK_CYCLES after rst_reg_n
  // rises, whichever is later. A first read of CTRL returns its reset value, 0; a first write of CTRL.stop
  // is performed, so that a read of CTRL after it returns the stop bit.
  int reg_misses = 0;
  realtime core_release = 0;
  realtime reg_release = 0;
  realtime ack_time;

  task automatic reg_miss(input string text);
    if (reg_misses < 10) begin
      $display("power-up: %s", text);
    end
    reg_misses++;
  endtask

  // four-phase access from a falling edge of clk_reg: reg_req is lowered at the falling edge after the rising
  // edge that samples reg_ack high, and the access ends at the first rising edge that samples reg_ack low
  task automatic reg_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int cycles = 0;
    bit acknowledged = 1'b0;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    read_data = 'x;
    ack_time = 0;
    while (cycles < ACCESS_LIMIT_CYCLES) begin
      @(posedge clk_reg);
      cycles++;
      if (!acknowledged && reg_ack === 1'b1) begin
        acknowledged = 1'b1;
        ack_time = $realtime;
        read_data = reg_rdata;
        @(negedge clk_reg);
        reg_req = 1'b0;
      end else if (acknowledged && reg_ack === 1'b0) begin
        break;
      end
    end
    if (!acknowledged || reg_ack !== 1'b0) begin
      reg_miss($sformatf("%s of %04h not ended after %0d clk_reg cycles, reg_ack %b", write ? "write" : "read",
                         address, ACCESS_LIMIT_CYCLES, reg_ack));
    end
    @(negedge clk_reg);
  endtask

  task automatic first_access(input bit write);
    logic [31:0] value;
    realtime hold_off_end;
    realtime latest;
    hold_off_end = core_release + HOLD_OFF_CYCLES * CLK_PERIOD;
    latest = hold_off_end + HOLD_OFF_ACK_CYCLES * CLK_REG_PERIOD;
    if (reg_release + REG_RESET_ACK_CYCLES * CLK_REG_PERIOD > latest) begin
      latest = reg_release + REG_RESET_ACK_CYCLES * CLK_REG_PERIOD;
    end
    $display("power-up: first access, a %s at %0.3f ns; rst_n rose at %0.3f ns, rst_reg_n at %0.3f ns",
             write ? "write of CTRL.stop" : "read of CTRL", $realtime, core_release, reg_release);
    reg_transfer(write, CTRL, write ? STOP : 32'h0, value);
    if (ack_time != 0) begin
      $display("power-up: reg_ack sampled high at %0.3f ns, in %0.3f to %0.3f ns", ack_time, hold_off_end,
               latest);
      if (ack_time < hold_off_end) begin
        reg_miss($sformatf("reg_ack sampled high at %0.3f ns, before the hold-off ends at %0.3f ns", ack_time,
                           hold_off_end));
      end
      if (ack_time > latest) begin
        reg_miss($sformatf("reg_ack sampled high at %0.3f ns, later than %0.3f ns", ack_time, latest));
      end
    end
    if (!write && value !== 32'h0) begin
      reg_miss($sformatf("the first read of CTRL returns %08h, against its reset value 00000000", value));
    end
    if (write) begin
      reg_transfer(1'b0, CTRL, 32'h0, value);
      $display("power-up: CTRL reads %08h after the first write", value);
      if (value !== STOP) begin
        reg_miss($sformatf("CTRL reads %08h after a first write of %08h", value, STOP));
      end
    end
  endtask

  // sequence
  // +first=write or +first=read names the first access; +release=minimum releases each reset after its
  // minimum length, rst_n well before rst_reg_n, and +release=together releases rst_n at the first falling
  // edge of clk after rst_reg_n, so that the access waits for the core reset to leave the register port
  string first = "";
  string release_order = "";

  initial begin
    void'($value$plusargs("check_name=%s", check_name));
    void'($value$plusargs("first=%s", first));
    void'($value$plusargs("release=%s", release_order));

    // the start state is in place before the first edge
    #(CLK_PERIOD / 4);
    start_in_place = shot_out_valid === 1'b1 && dut.u_core_reset_sync.rst_out_n === 1'b1;
    if (!start_in_place) begin
      $display("power-up: start state not in place: shot_out_valid %b, synchronized core reset %b", shot_out_valid,
               dut.u_core_reset_sync.rst_out_n);
    end
    if (!(first inside {"write", "read"}) || !(release_order inside {"minimum", "together"})) begin
      $display("power-up: unknown +first=%s or +release=%s", first, release_order);
      $display("BENCH FAIL");
      $finish;
    end

    // resets from time 0, each at least its minimum length
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        if (release_order == "together") begin
          wait (rst_reg_n === 1'b1);
        end
        @(negedge clk);
        rst_n = 1'b1;
        core_release = $realtime;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
        reg_release = $realtime;
      end
    join
    if (core_release > reg_release) begin
      @(negedge clk_reg);
    end
    first_access(first == "write");
    wait (rising > CORE_RESET_CYCLES + WATCH_CYCLES);
    @(negedge clk);

    $display("RESULT %s misses %0d", check_name, late_edges + reg_misses);
    if (start_in_place && late_edges == 0 && reg_misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(20_000);
    $display("power-up: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
