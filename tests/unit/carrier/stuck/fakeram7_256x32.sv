// Copy of the 256x32 model with one cell stuck at 0 under +stuck_power.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam logic [7:0]  STUCK_ADDR = 8'hC3;
  localparam logic [31:0] STUCK_MASK = 32'h0000_2000;

  logic [31:0] mem [0:255];
  bit          stuck;

  initial stuck = $test$plusargs("stuck_power");

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= (stuck && addr_in == STUCK_ADDR) ? wd_in & ~STUCK_MASK : wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
