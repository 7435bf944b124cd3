module window_store
  import cliffside_pkg::*;
(
  input  logic gclk,
  input  logic rst_n,
  // term reads granted in the previous cycle, one a bank
  input  logic [BANKS-1:0] term_valid,
  input  logic [BANKS-1:0][ROW_BITS-1:0] term_row,
  // other access granted in the previous cycle
  input  logic access_valid,
  input  logic [ACCESS_ID_BITS-1:0] access_source,
  input  logic [BANK_BITS-1:0] access_bank,
  input  logic [ROW_BITS-1:0] access_row,
  input  logic access_geometry_read,
  input  logic access_geometry_write,
  input  logic access_dose_read,
  input  logic access_dose_write,
  input  logic [63:0] access_geometry_wdata,
  input  logic [31:0] access_dose_wdata,
  // registered read data, geometry 3 cycles and dose 12 cycles after the grant register
  output logic [BANKS-1:0][63:0] geometry_rdata,
  output logic [BANKS-1:0][31:0] dose_rdata,
  // read data of other accesses
  output logic access_geometry_valid,
  output logic [ACCESS_ID_BITS-1:0] access_geometry_source,
  output logic [63:0] access_geometry_data,
  output logic access_dose_valid,
  output logic [ACCESS_ID_BITS-1:0] access_dose_source,
  output logic [31:0] access_dose_data
);

  localparam int DELAY = DOSE_OFFSET;

  // dose schedule
  logic [DELAY-1:0][BANKS-1:0] term_delay_valid;
  logic [DELAY-1:0][BANKS-1:0][ROW_BITS-1:0] term_delay_row;
  logic [DELAY-1:0] access_delay_valid;
  logic [DELAY-1:0] access_delay_read;
  logic [DELAY-1:0] access_delay_write;
  logic [DELAY-1:0][ACCESS_ID_BITS-1:0] access_delay_source;
  logic [DELAY-1:0][BANK_BITS-1:0] access_delay_bank;
  logic [DELAY-1:0][ROW_BITS-1:0] access_delay_row;
  logic [DELAY-1:0][31:0] access_delay_wdata;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      term_delay_valid <= '0;
      access_delay_valid <= '0;
    end else begin
      term_delay_valid <= {term_delay_valid[DELAY-2:0], term_valid};
      access_delay_valid <= {access_delay_valid[DELAY-2:0], access_valid && (access_dose_read || access_dose_write)};
    end
  end

  always_ff @(posedge gclk) begin
    term_delay_row <= {term_delay_row[DELAY-2:0], term_row};
    access_delay_read <= {access_delay_read[DELAY-2:0], access_dose_read};
    access_delay_write <= {access_delay_write[DELAY-2:0], access_dose_write};
    access_delay_source <= {access_delay_source[DELAY-2:0], access_source};
    access_delay_bank <= {access_delay_bank[DELAY-2:0], access_bank};
    access_delay_row <= {access_delay_row[DELAY-2:0], access_row};
    access_delay_wdata <= {access_delay_wdata[DELAY-2:0], access_dose_wdata};
  end

  // response tracking
  logic [2:0] geometry_pending;
  logic [2:0][ACCESS_ID_BITS-1:0] geometry_pending_source;
  logic [2:0][BANK_BITS-1:0] geometry_pending_bank;
  logic [2:0] dose_pending;
  logic [2:0][ACCESS_ID_BITS-1:0] dose_pending_source;
  logic [2:0][BANK_BITS-1:0] dose_pending_bank;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      geometry_pending <= '0;
      dose_pending <= '0;
    end else begin
      geometry_pending <= {geometry_pending[1:0], access_valid && access_geometry_read};
      dose_pending <= {dose_pending[1:0], access_delay_valid[DELAY-1] && access_delay_read[DELAY-1]};
    end
  end

  always_ff @(posedge gclk) begin
    geometry_pending_source <= {geometry_pending_source[1:0], access_source};
    geometry_pending_bank <= {geometry_pending_bank[1:0], access_bank};
    dose_pending_source <= {dose_pending_source[1:0], access_delay_source[DELAY-1]};
    dose_pending_bank <= {dose_pending_bank[1:0], access_delay_bank[DELAY-1]};
  end

  assign access_geometry_valid = geometry_pending[2];
  assign access_geometry_source = geometry_pending_source[2];
  assign access_geometry_data = geometry_rdata[geometry_pending_bank[2]];
  assign access_dose_valid = dose_pending[2];
  assign access_dose_source = dose_pending_source[2];
  assign access_dose_data = dose_rdata[dose_pending_bank[2]];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic geometry_ce;
    logic geometry_we;
    logic [ROW_BITS-1:0] geometry_addr;
    logic [63:0] geometry_wdata;
    logic [63:0] geometry_macro_rdata;
    logic geometry_read_issued;
    logic dose_ce;
    logic dose_we;
    logic [ROW_BITS-1:0] dose_addr;
    logic [31:0] dose_wdata;
    logic [31:0] dose_macro_rdata;
    logic dose_read_issued;
    logic access_here;
    logic access_dose_here;

    assign access_here = access_valid && (access_bank == BANK_BITS'(bank));
    assign access_dose_here = access_delay_valid[DELAY-1] && (access_delay_bank[DELAY-1] == BANK_BITS'(bank));

    // geometry port registers
    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        geometry_ce <= 1'b0;
        geometry_we <= 1'b0;
      end else begin
        geometry_ce <= term_valid[bank] || (access_here && (access_geometry_read || access_geometry_write));
        geometry_we <= access_here && access_geometry_write;
      end
    end

    always_ff @(posedge gclk) begin
      if (access_here) begin
        geometry_addr <= access_row;
      end else begin
        geometry_addr <= term_row[bank];
      end
      geometry_wdata <= access_geometry_wdata;
    end

    // dose port registers
    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        dose_ce <= 1'b0;
        dose_we <= 1'b0;
      end else begin
        dose_ce <= term_delay_valid[DELAY-1][bank] || access_dose_here;
        dose_we <= access_dose_here && access_delay_write[DELAY-1];
      end
    end

    always_ff @(posedge gclk) begin
      if (access_dose_here) begin
        dose_addr <= access_delay_row[DELAY-1];
      end else begin
        dose_addr <= term_delay_row[DELAY-1][bank];
      end
      dose_wdata <= access_delay_wdata[DELAY-1];
    end

    sram_256x64 u_geometry (
      .clk(gclk),
      .ce(geometry_ce),
      .we(geometry_we),
      .addr(geometry_addr),
      .wdata(geometry_wdata),
      .rdata(geometry_macro_rdata)
    );

    sram_256x32 u_dose (
      .clk(gclk),
      .ce(dose_ce),
      .we(dose_we),
      .addr(dose_addr),
      .wdata(dose_wdata),
      .rdata(dose_macro_rdata)
    );

    // output registers, loaded only after a read
    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        geometry_read_issued <= 1'b0;
        dose_read_issued <= 1'b0;
      end else begin
        geometry_read_issued <= geometry_ce && !geometry_we;
        dose_read_issued <= dose_ce && !dose_we;
      end
    end

    always_ff @(posedge gclk) begin
      if (geometry_read_issued) begin
        geometry_rdata[bank] <= geometry_macro_rdata;
      end
      if (dose_read_issued) begin
        dose_rdata[bank] <= dose_macro_rdata;
      end
    end
  end

endmodule
