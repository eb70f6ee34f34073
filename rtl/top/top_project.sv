// Projection of the 64-point response onto the eight corrector taps.
module top_project (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         w_valid,
  input  logic         w_is_q,
  input  logic [31:0]  w_value,
  input  logic [5:0]   w_point,
  input  logic         flag_pair_err,
  input  logic         flag_edge_err,
  input  logic         flag_zero_den,
  output logic         bas_req,
  output logic [7:0]   bas_addr,
  input  logic [63:0]  bas_rdata,
  output logic         job_done,
  output logic         job_pass,
  output logic         job_pair_err,
  output logic         job_edge_err,
  output logic         job_zero_den,
  output logic         upd_valid,
  output logic [127:0] upd_taps
);

  // TOKENS
  logic        point_in;
  logic [10:1] token;   // token[n]: component I of a point arrived n cycles ago

  assign point_in = w_valid && !w_is_q;

  always_ff @(posedge clk) begin
    if (rst)
      token <= '0;
    else
      token <= {token[9:1], point_in};
  end

  // W TO Q16
  logic signed [18:0] w_shift;
  logic signed [19:0] w_round;
  logic signed [17:0] w18;
  logic signed [17:0] w18_i;
  logic signed [17:0] w18_q;

  assign w_shift = $signed(w_value[31:13]);
  assign w_round = ($signed({w_shift[18], w_shift}) + 20'sd1) >>> 1;
  assign w18     = (w_round > 20'sd131071) ? 18'sd131071 : w_round[17:0];

  always_ff @(posedge clk) begin
    if (point_in)
      w18_i <= w18;
    if (w_valid && w_is_q)
      w18_q <= w18;
  end

  // POINT OPERANDS
  // Each complex MAC uses three products: k1 = c (a + b), k2 = a (d - c), k3 = b (c + d),
  // with real part k1 - k3 and imaginary part k1 + k2 for B = a + jb and w = c + jd.
  logic signed [17:0] op_c;
  logic signed [18:0] op_dm;
  logic signed [18:0] op_dp;
  logic [5:0]         point_g;
  logic               mac_first;
  logic               mac_last;
  logic               tap_last;

  always_ff @(posedge clk) begin
    if (token[3]) begin
      op_c  <= w18_i;
      op_dm <= w18_q - w18_i;
      op_dp <= w18_q + w18_i;
    end
    if (token[1])
      point_g <= w_point;
    if (token[5]) begin
      mac_first <= point_g == 6'd8;
      mac_last  <= point_g == 6'd49;
    end
    tap_last <= mac_last;
  end

  // BASIS READ
  assign bas_req  = token[2] || token[3] || token[4] || token[5];
  assign bas_addr = {token[4] || token[5], token[3] || token[5], point_g};

  // BASIS WORD
  logic [1:0][15:0]        basis_a;   // [tap of word] B.i
  logic [1:0][15:0]        basis_b;   // B.q
  logic [1:0][16:0]        basis_sum;
  logic                    clk_basis;

  iqt_clkgate u_gate_basis (
    .clk     (clk),
    .en      (token[3] || token[4] || token[5] || token[6]),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (clk_basis)
  );

  always_ff @(posedge clk_basis) begin
    for (int t = 0; t < 2; t++) begin
      basis_a[t]   <= bas_rdata[32*t +: 16];
      basis_b[t]   <= bas_rdata[32*t + 16 +: 16];
      basis_sum[t] <= {bas_rdata[32*t + 15], bas_rdata[32*t +: 16]}
                    + {bas_rdata[32*t + 31], bas_rdata[32*t + 16 +: 16]};
    end
  end

  // PRODUCTS
  // The w side of every product is split at bit 9 so that each stage multiplies by
  // nine or ten bits only.
  logic signed [1:0][25:0] k1_low;
  logic signed [1:0][25:0] k1_high;
  logic signed [1:0][25:0] k2_low;
  logic signed [1:0][25:0] k2_high;
  logic signed [1:0][25:0] k3_low;
  logic signed [1:0][25:0] k3_high;
  logic signed [1:0][34:0] k1;
  logic signed [1:0][34:0] k2;
  logic signed [1:0][34:0] k3;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      k1_low[t]  <= $signed(basis_sum[t]) * $signed({1'b0, op_c[8:0]});
      k1_high[t] <= $signed(basis_sum[t]) * $signed(op_c[17:9]);
      k2_low[t]  <= $signed(basis_a[t]) * $signed({1'b0, op_dm[8:0]});
      k2_high[t] <= $signed(basis_a[t]) * $signed(op_dm[18:9]);
      k3_low[t]  <= $signed(basis_b[t]) * $signed({1'b0, op_dp[8:0]});
      k3_high[t] <= $signed(basis_b[t]) * $signed(op_dp[18:9]);
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      k1[t] <= 35'($signed(k1_low[t])) + (35'($signed(k1_high[t])) <<< 9);
      k2[t] <= 35'($signed(k2_low[t])) + (35'($signed(k2_high[t])) <<< 9);
      k3[t] <= 35'($signed(k3_low[t])) + (35'($signed(k3_high[t])) <<< 9);
    end
  end

  // ACCUMULATORS
  // Four entries, one per basis word q, rotate so that the word being added is always at
  // the front. Three-operand sums go through a carry-save row to keep one carry chain.
  function automatic logic [41:0] add3(input logic [41:0] x, input logic [41:0] y,
                                       input logic [41:0] z, input logic carry_in);
    logic [41:0] sum_bits;
    logic [41:0] carry_bits;
    sum_bits   = x ^ y ^ z;
    carry_bits = (x & y) | (x & z) | (y & z);
    add3       = sum_bits + {carry_bits[40:0], carry_in};
  endfunction

  logic [3:0][1:0][1:0][41:0] acc;   // [q][tap of word][I, Q]
  logic [1:0][1:0][41:0]      acc_new;
  logic                       mac_valid;
  logic                       clk_acc;

  assign mac_valid = token[6] || token[7] || token[8] || token[9];

  for (genvar t = 0; t < 2; t++) begin : g_mac
    logic [41:0] front_i;
    logic [41:0] front_q;

    assign front_i = mac_first ? 42'd0 : acc[0][t][0];
    assign front_q = mac_first ? 42'd0 : acc[0][t][1];
    assign acc_new[t][0] = add3(front_i, 42'($signed(k1[t])), ~42'($signed(k3[t])), 1'b1);
    assign acc_new[t][1] = add3(front_q, 42'($signed(k1[t])), 42'($signed(k2[t])), 1'b0);
  end

  iqt_clkgate u_gate_acc (
    .clk     (clk),
    .en      (mac_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (clk_acc)
  );

  always_ff @(posedge clk_acc) begin
    acc <= {acc_new, acc[3:1]};
  end

  // TAPS
  function automatic logic [7:0] to_tap(input logic [41:0] value);
    logic signed [19:0] rounded;
    rounded = ($signed({value[41], value[41:23]}) + 20'sd1) >>> 1;
    if (rounded > 20'sd127)
      to_tap = 8'h7F;
    else if (rounded < -20'sd128)
      to_tap = 8'h80;
    else
      to_tap = rounded[7:0];
  endfunction

  logic tap_shift;
  logic clk_taps;

  assign tap_shift = tap_last && (token[7] || token[8] || token[9] || token[10]);

  iqt_clkgate u_gate_taps (
    .clk     (clk),
    .en      (tap_shift),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (clk_taps)
  );

  always_ff @(posedge clk_taps) begin
    upd_taps <= {to_tap(acc[3][1][1]), to_tap(acc[3][1][0]),
                 to_tap(acc[3][0][1]), to_tap(acc[3][0][0]), upd_taps[127:32]};
  end

  // JOB END
  logic job_end;

  assign job_end = tap_last && token[10];

  always_ff @(posedge clk) begin
    if (rst) begin
      job_done     <= 1'b0;
      job_pass     <= 1'b0;
      job_pair_err <= 1'b0;
      job_edge_err <= 1'b0;
      job_zero_den <= 1'b0;
      upd_valid    <= 1'b0;
    end else begin
      job_done     <= job_end;
      job_pass     <= job_end && !flag_pair_err && !flag_edge_err;
      job_pair_err <= job_end && flag_pair_err;
      job_edge_err <= job_end && flag_edge_err;
      job_zero_den <= job_end && flag_zero_den;
      upd_valid    <= job_end && !flag_pair_err && !flag_edge_err;
    end
  end

endmodule
