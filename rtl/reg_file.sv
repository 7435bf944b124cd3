module reg_file
  import cliffside_pkg::*;
(
  input  logic gclk,
  input  logic rst_n,
  input  logic access_pending,
  input  logic access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic access_done,
  output logic [31:0] access_rdata,
  output logic ctrl_enable,
  output logic ctrl_stop,
  output logic [11:0] tolerance,
  output logic curve_write,
  output logic [3:0] curve_index,
  output logic [31:0] curve_wdata,
  input  logic [31:0] curve_rdata,
  output logic kernel_write,
  output logic kernel_read,
  output logic [7:0] kernel_index,
  output logic [31:0] kernel_wdata,
  input  logic kernel_rvalid,
  input  logic [31:0] kernel_rdata,
  input  logic engine_idle,
  input  logic stripe_open,
  input  logic bin_overflow_set,
  input  logic shot_accepted,
  input  logic shot_emitted,
  input  logic shot_unconverged,
  input  logic [3:0] terms_granted
);

  localparam logic [15:0] ADDRESS_CTRL = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
  localparam logic [15:0] ADDRESS_TOLERANCE = 16'h0002;
  localparam logic [15:0] ADDRESS_SHOTS_IN = 16'h0003;
  localparam logic [15:0] ADDRESS_SHOTS_OUT = 16'h0004;
  localparam logic [15:0] ADDRESS_TERMS = 16'h0005;
  localparam logic [15:0] ADDRESS_ID = 16'h0006;
  localparam logic [15:0] ADDRESS_UNCONVERGED = 16'h0007;
  localparam logic [7:0] PAGE_KERNEL = 8'h10;
  localparam logic [11:0] PAGE_CURVE = 12'h200;
  localparam logic [3:0] REVISION = 4'd1;
  localparam logic [31:0] IDENTITY = 32'h4843_0000 + {20'd0, REVISION, 8'd0} + 32'(LANES);

  logic select_kernel;
  logic select_curve;
  logic idle_only;
  logic start;
  logic finish;
  logic started;
  logic kernel_wait;
  logic refused;
  logic bin_overflow;
  logic table_error;
  logic unconverged;
  logic [31:0] shots_in;
  logic [31:0] shots_out;
  logic [31:0] terms;
  logic [31:0] unconverged_count;
  logic [31:0] register_data;

  // decode
  assign select_kernel = access_addr[15:8] == PAGE_KERNEL;
  assign select_curve = access_addr[15:4] == PAGE_CURVE;
  assign idle_only = select_kernel || (access_write && (select_curve || access_addr == ADDRESS_TOLERANCE));

  // an access takes two cycles, or waits for the kernel table's read data
  assign start = access_pending && !started && !access_done;
  assign finish = started && (!kernel_wait || kernel_rvalid);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      started <= 1'b0;
      kernel_wait <= 1'b0;
      access_done <= 1'b0;
    end else begin
      if (start) begin
        started <= 1'b1;
        kernel_wait <= select_kernel && !access_write && engine_idle;
      end else if (finish) begin
        started <= 1'b0;
        kernel_wait <= 1'b0;
      end
      access_done <= finish;
    end
  end

  // table strobes, only while the engine is idle
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      kernel_write <= 1'b0;
      kernel_read <= 1'b0;
      curve_write <= 1'b0;
    end else begin
      kernel_write <= start && engine_idle && select_kernel && access_write;
      kernel_read <= start && engine_idle && select_kernel && !access_write;
      curve_write <= start && engine_idle && select_curve && access_write;
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      refused <= idle_only && !engine_idle;
      kernel_index <= access_addr[7:0];
      kernel_wdata <= access_wdata;
      curve_index <= access_addr[3:0];
      curve_wdata <= access_wdata;
    end
  end

  // control
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_stop <= 1'b0;
      tolerance <= 12'd0;
    end else if (finish && access_write && !refused) begin
      if (access_addr == ADDRESS_CTRL) begin
        ctrl_enable <= access_wdata[0];
        ctrl_stop <= access_wdata[1];
      end
      if (access_addr == ADDRESS_TOLERANCE) begin
        tolerance <= access_wdata[11:0];
      end
    end
  end

  // sticky status bits, where a set in the same cycle as a clear wins
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      bin_overflow <= 1'b0;
      table_error <= 1'b0;
      unconverged <= 1'b0;
    end else begin
      if (bin_overflow_set) begin
        bin_overflow <= 1'b1;
      end else if (finish && access_write && access_addr == ADDRESS_STATUS && access_wdata[1]) begin
        bin_overflow <= 1'b0;
      end
      if (finish && refused) begin
        table_error <= 1'b1;
      end else if (finish && access_write && access_addr == ADDRESS_STATUS && access_wdata[2]) begin
        table_error <= 1'b0;
      end
      if (shot_unconverged) begin
        unconverged <= 1'b1;
      end else if (finish && access_write && access_addr == ADDRESS_STATUS && access_wdata[4]) begin
        unconverged <= 1'b0;
      end
    end
  end

  // counters
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      shots_in <= 32'd0;
      shots_out <= 32'd0;
      terms <= 32'd0;
      unconverged_count <= 32'd0;
    end else begin
      shots_in <= shots_in + 32'(shot_accepted);
      shots_out <= shots_out + 32'(shot_emitted);
      terms <= terms + 32'(terms_granted);
      unconverged_count <= unconverged_count + 32'(shot_unconverged);
    end
  end

  // read data
  always_comb begin
    register_data = 32'd0;
    case (access_addr)
      ADDRESS_CTRL: register_data = {30'd0, ctrl_stop, ctrl_enable};
      ADDRESS_STATUS: register_data = {27'd0, unconverged, stripe_open, table_error, bin_overflow, engine_idle};
      ADDRESS_TOLERANCE: register_data = {20'd0, tolerance};
      ADDRESS_SHOTS_IN: register_data = shots_in;
      ADDRESS_SHOTS_OUT: register_data = shots_out;
      ADDRESS_TERMS: register_data = terms;
      ADDRESS_ID: register_data = IDENTITY;
      ADDRESS_UNCONVERGED: register_data = unconverged_count;
      default: register_data = 32'd0;
    endcase
  end

  always_ff @(posedge gclk) begin
    if (finish) begin
      if (refused) begin
        access_rdata <= 32'd0;
      end else if (select_kernel) begin
        access_rdata <= kernel_rdata;
      end else if (select_curve) begin
        access_rdata <= curve_rdata;
      end else begin
        access_rdata <= register_data;
      end
    end
  end

endmodule
