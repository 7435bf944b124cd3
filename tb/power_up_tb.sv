`timescale 1ns/1ps

module power_up_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real CLK_REG_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int RESET_SYNC_STAGES = 2;
  localparam int WATCH_CYCLES = 200;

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
  // the interface allows, and the output buffer starts holding a word. The flops are set by force and
  // release, so each keeps its value until its first clock edge.
  initial begin
    force dut.u_core_reset_sync.capture = 1'b1;
    force dut.u_core_reset_sync.released = 1'b1;
    force dut.u_shot_emit.u_output_skid.out_valid = 1'b1;
    #(CLK_PERIOD / 8);
    release dut.u_core_reset_sync.capture;
    release dut.u_core_reset_sync.released;
    release dut.u_shot_emit.u_output_skid.out_valid;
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

  // sequence
  initial begin
    void'($value$plusargs("check_name=%s", check_name));

    // the start state is in place before the first edge
    #(CLK_PERIOD / 4);
    start_in_place = shot_out_valid === 1'b1 && dut.u_core_reset_sync.rst_out_n === 1'b1;
    if (!start_in_place) begin
      $display("power-up: start state not in place: shot_out_valid %b, synchronized core reset %b", shot_out_valid,
               dut.u_core_reset_sync.rst_out_n);
    end

    // resets at their minimum lengths, with rst_n low from time 0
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
    join
    wait (rising > CORE_RESET_CYCLES + WATCH_CYCLES);
    @(negedge clk);

    $display("RESULT %s late_edges %0d", check_name, late_edges);
    if (start_in_place && late_edges == 0) begin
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
