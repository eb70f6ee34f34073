// Statistics SRAMs with the window-close write and the granted read port.
module carrier_stats #(
  parameter  int SUBBANDS  = 8,
  localparam int BIN_BITS  = $clog2(SUBBANDS),
  localparam int SLOT_BITS = 8 - BIN_BITS
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 start,

  // WINDOW-CLOSE WRITE
  input  logic                 write_ahead,    // a write reaches the SRAMs four cycles later
  input  logic                 write_en,
  input  logic [7:0]           write_addr,
  input  logic [63:0]          write_cross,
  input  logic [31:0]          write_power,
  output logic                 win_done,
  output logic [SLOT_BITS-1:0] win_slot,

  // READ PORT
  input  logic                 st_req,
  input  logic [7:0]           st_addr,
  output logic                 st_gnt,
  output logic                 st_rvalid,
  output logic [95:0]          st_rdata,

  // MBIST COLLARS
  input  logic                 bist_sel,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [7:0]           bist_addr,
  input  logic [63:0]          bist_wdata_cross,
  input  logic [31:0]          bist_wdata_power,
  output logic [63:0]          cross_rdata,
  output logic [31:0]          power_rdata
);

  // GRANT
  // st_gnt in cycle t covers a request at the pins in t + 2, which reaches the SRAMs in
  // t + 3. A term held in the first multiplier register in t - 1 is written in exactly
  // that cycle.
  logic grant_1;
  logic grant_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      st_gnt  <= 1'b0;
      grant_1 <= 1'b0;
      grant_2 <= 1'b0;
    end else begin
      st_gnt  <= !write_ahead;
      grant_1 <= st_gnt;
      grant_2 <= grant_1;
    end
  end

  // READ REQUEST
  logic       read_en;
  logic [7:0] read_addr;
  logic       read_pending;

  always_ff @(posedge clk) begin
    if (rst)
      read_en <= 1'b0;
    else
      read_en <= st_req & grant_2;
  end

  always_ff @(posedge clk) begin
    read_addr <= st_addr;
  end

  // SRAM PORT
  // The close write always wins, and a read that meets it is dropped.
  logic       sram_ce;
  logic [7:0] sram_addr;

  assign sram_ce   = write_en | read_en;
  assign sram_addr = write_en ? write_addr : read_addr;

  iqt_sram256x64 u_cross (
    .clk        (clk),
    .ce         (sram_ce),
    .we         (write_en),
    .addr       (sram_addr),
    .wdata      (write_cross),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata_cross),
    .rdata      (cross_rdata)
  );

  iqt_sram256x32 u_power (
    .clk        (clk),
    .ce         (sram_ce),
    .we         (write_en),
    .addr       (sram_addr),
    .wdata      (write_power),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata_power),
    .rdata      (power_rdata)
  );

  served_read_meets_no_write: assert property (@(posedge clk) disable iff (rst) !(read_en && write_en));

  // READ DATA
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      st_rvalid    <= 1'b0;
    end else begin
      read_pending <= read_en & !write_en;
      st_rvalid    <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending)
      st_rdata <= {cross_rdata, power_rdata};
  end

  // WINDOW DONE
  logic close_end;

  assign close_end = write_en & (write_addr[BIN_BITS-1:0] == BIN_BITS'(SUBBANDS - 1));

  always_ff @(posedge clk) begin
    if (rst || start)
      win_done <= 1'b0;
    else
      win_done <= close_end;
  end

  always_ff @(posedge clk) begin
    if (close_end)
      win_slot <= write_addr[7:BIN_BITS];
  end

endmodule
