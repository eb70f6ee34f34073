// March C- engine for two 256-word SRAMs tested in parallel.
module carrier_mbist #(
  parameter int WIDTH_A = 64,
  parameter int WIDTH_B = 32
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               run,
  output logic               done,
  output logic [1:0]         fail,      // bit 0 macro A, bit 1 macro B
  output logic               sel,
  output logic               ce,
  output logic               we,
  output logic [7:0]         addr,
  output logic [WIDTH_A-1:0] wdata_a,
  output logic [WIDTH_B-1:0] wdata_b,
  input  logic [WIDTH_A-1:0] rdata_a,
  input  logic [WIDTH_B-1:0] rdata_b
);

  // Elements 0 to 5 are up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  // Odd elements write ones and even elements read ones, so bit 0 of the element number
  // gives both the write data and the inverse of the expected read data.
  logic       run_seen;
  logic       active;
  logic [2:0] element;
  logic       phase;      // 0 read or single operation, 1 write
  logic       down;
  logic       address_end;
  logic       operation_end;
  logic       element_hold;
  logic [7:0] next_addr;

  // SEQUENCE
  assign down          = element == 3'd3 || element == 3'd4;
  assign address_end   = down ? addr == 8'd0 : addr == 8'd255;
  assign operation_end = element == 3'd0 || element == 3'd5 || phase;
  assign element_hold  = element == 3'd2 || element == 3'd4;
  assign next_addr     = down ? addr - 8'd1 : addr + 8'd1;

  // run_seen leaves reset at 1, so a run level still high after a core reset does not
  // start a second run. The reset ends a run with neither done nor fail.
  always_ff @(posedge clk) begin
    if (rst)
      run_seen <= 1'b1;
    else
      run_seen <= run;
  end

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      active  <= 1'b0;
      element <= 3'd0;
      phase   <= 1'b0;
      addr    <= 8'd0;
    end else if (!run_seen) begin
      active  <= 1'b1;
      element <= 3'd0;
      phase   <= 1'b0;
      addr    <= 8'd0;
    end else if (active) begin
      if (!operation_end) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (!address_end) begin
          addr <= next_addr;
        end else if (element == 3'd5) begin
          active <= 1'b0;
        end else begin
          element <= element + 3'd1;
          if (!element_hold)
            addr <= next_addr;
        end
      end
    end
  end

  // SRAM PORT
  assign sel     = active;
  assign ce      = active;
  assign we      = element == 3'd0 || phase;
  assign wdata_a = {WIDTH_A{element[0]}};
  assign wdata_b = {WIDTH_B{element[0]}};

  // COMPARE
  // Read data appears the cycle after the read, so the compare and the sticky fail bits
  // trail the sequence by two cycles and done waits for them.
  logic       check;
  logic       expect_one;
  logic       last_read;
  logic       compared;
  logic [1:0] error;

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      check     <= 1'b0;
      last_read <= 1'b0;
      compared  <= 1'b0;
      error     <= 2'b00;
      fail      <= 2'b00;
      done      <= 1'b0;
    end else begin
      check     <= active & !we;
      last_read <= active & operation_end & address_end & (element == 3'd5);
      compared  <= last_read;
      error[0]  <= check & (rdata_a != {WIDTH_A{expect_one}});
      error[1]  <= check & (rdata_b != {WIDTH_B{expect_one}});
      fail      <= fail | error;
      done      <= done | compared;
    end
  end

  always_ff @(posedge clk) begin
    expect_one <= !element[0];
  end

endmodule
