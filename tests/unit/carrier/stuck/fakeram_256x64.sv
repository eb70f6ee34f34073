// Copy of the 256x64 model with one cell stuck at 1 under +stuck_cross.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam logic [7:0]  STUCK_ADDR = 8'h5A;
  localparam logic [63:0] STUCK_MASK = 64'h0000_0020_0000_0000;

  logic [63:0] mem [0:255];
  bit          stuck;

  initial stuck = $test$plusargs("stuck_cross");

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= (stuck && addr_in == STUCK_ADDR) ? wd_in | STUCK_MASK : wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
