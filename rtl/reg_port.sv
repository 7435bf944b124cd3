module reg_port (
  input  logic clk_reg,
  input  logic rst_reg_n,
  input  logic core_rst_reg_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  input  logic clk,
  input  logic rst_n,
  output logic access_pending,
  output logic access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic access_done,
  input  logic [31:0] access_rdata
);

  logic port_rst_n;
  logic request;
  logic forward;
  logic acknowledge_seen;
  logic [1:0] withdraw_wait;
  logic hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;

  logic request_seen;
  logic acknowledge;
  logic withdrawn;
  logic [31:0] read_data;

  // clk_reg side

  // the clk_reg side also rests while the core is in reset, so a request waits with reg_ack low
  assign port_rst_n = rst_reg_n && core_rst_reg_n;

  // a new request leaves only once the last acknowledge has returned low
  assign forward = port_rst_n && reg_req && !request && !reg_ack && !acknowledge_seen && withdraw_wait == 2'd0;

  // A request whose reg_req falls before reg_ack rises is withdrawn, which after a core reset is the access
  // that reg_ack answered before the reset. The clk side may have finished it already, and its acknowledge
  // then falls within four clk cycles of the withdrawal but can still show at the next two clk_reg edges, so
  // no new request leaves at those edges.
  always_ff @(posedge clk_reg) begin
    if (!port_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      withdraw_wait <= 2'd0;
    end else if (request) begin
      if (!reg_req) begin
        request <= 1'b0;
        withdraw_wait <= 2'd2;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
        reg_ack <= 1'b1;
      end
    end else if (reg_ack) begin
      if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end else if (withdraw_wait != 2'd0) begin
      withdraw_wait <= withdraw_wait - 2'd1;
    end else if (forward) begin
      request <= 1'b1;
    end
  end

  // holding registers, never reset, since the clk side may be sampling them
  always_ff @(posedge clk_reg) begin
    if (forward) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (request && reg_req && acknowledge_seen) begin
      reg_rdata <= read_data;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk(clk_reg),
    .rst_n(port_rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // clk side

  // The clk_reg side takes the core reset through its own synchronizer, two or three clk_reg cycles after
  // rst_n falls; at the minimum core reset that is after the clk side has left reset, and until then the
  // clk_reg side's request is the one from before the reset (unknown at power-up). The clk side therefore
  // takes no request until SETTLE_CYCLES clk cycles after its own reset ends: 64 clk cycles, six clk_reg
  // cycles at the specified clocks, against at most three clk_reg cycles from rst_n falling.
  localparam int SETTLE_CYCLES = 64;
  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES);

  logic [SETTLE_BITS-1:0] settle_count;
  logic settled;
  logic request_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
      settled <= 1'b0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
      settled <= settle_count == SETTLE_BITS'(SETTLE_CYCLES - 1);
    end
  end

  assign request_rst_n = rst_n && settled;

  sync_2ff u_request_sync (
    .clk(clk),
    .rst_n(request_rst_n),
    .d(request),
    .q(request_seen)
  );

  // An access whose request fell while it was pending, by a withdrawal or a register-port reset, is finished
  // but not acknowledged, so that a later request is never acknowledged with its data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      acknowledge <= 1'b0;
      withdrawn <= 1'b0;
    end else if (access_pending) begin
      if (access_done) begin
        access_pending <= 1'b0;
        acknowledge <= request_seen && !withdrawn;
        withdrawn <= 1'b0;
      end else if (!request_seen) begin
        withdrawn <= 1'b1;
      end
    end else if (acknowledge) begin
      if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end else if (request_seen) begin
      access_pending <= 1'b1;
    end
  end

  // sampled under the synchronized request, and held while pending
  always_ff @(posedge clk) begin
    if (!access_pending && !acknowledge && request_seen) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // not reset, since the clk_reg side may be sampling it
  always_ff @(posedge clk) begin
    if (access_pending && access_done) begin
      read_data <= access_rdata;
    end
  end

endmodule
