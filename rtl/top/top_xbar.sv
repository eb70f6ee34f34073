// Exchange crossbar between the four partitions: S2, the map multiplexers and S3.
module top_xbar (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,         // the start register that drives the partition pins
  input  logic [7:0]  map,           // source of destination j in bits 2j+1:2j
  input  logic [3:0]  xo_valid,
  input  logic [3:0]  xo_first,
  input  logic [3:0]  xo_last,
  input  logic [63:0] xo_i,          // partition c at bits 16c+15:16c
  input  logic [63:0] xo_q,
  output logic [3:0]  xi_valid,
  output logic [3:0]  xi_first,
  output logic [3:0]  xi_last,
  output logic [63:0] xi_i,
  output logic [63:0] xi_q
);

  logic [3:0]  s2_valid;
  logic [3:0]  s2_first;
  logic [3:0]  s2_last;
  logic [63:0] s2_i;
  logic [63:0] s2_q;

  // S2
  always_ff @(posedge clk) begin
    if (rst || start)
      s2_valid <= 4'd0;
    else
      s2_valid <= xo_valid;
  end

  always_ff @(posedge clk) begin
    s2_first <= xo_first;
    s2_last  <= xo_last;
    s2_i     <= xo_i;
    s2_q     <= xo_q;
  end

  // S3
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (rst || start)
        xi_valid[j] <= 1'b0;
      else
        xi_valid[j] <= s2_valid[map[2*j +: 2]];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      xi_first[j]        <= s2_first[map[2*j +: 2]];
      xi_last[j]         <= s2_last[map[2*j +: 2]];
      xi_i[16*j +: 16]   <= s2_i[16*map[2*j +: 2] +: 16];
      xi_q[16*j +: 16]   <= s2_q[16*map[2*j +: 2] +: 16];
    end
  end

endmodule
