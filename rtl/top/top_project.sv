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
  logic [17:1] token;   // token[n]: component I of a bin arrived n cycles ago

  assign point_in = w_valid && !w_is_q;

  always_ff @(posedge clk) begin
    if (rst)
      token <= '0;
    else
      token <= {token[16:1], point_in};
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

  // BIN OPERANDS
  // Each complex MAC uses three products: k1 = c (a + b), k2 = a (d - c), k3 = b (c + d),
  // with real part k1 - k3 and imaginary part k1 + k2 for B = a + jb and w = c + jd.
  logic signed [17:0] op_c;
  logic signed [18:0] op_dm;
  logic signed [18:0] op_dp;
  logic [4:0]         bin_g;     // point g0 >> 1
  logic               mac_first;
  logic               mac_last;

  always_ff @(posedge clk) begin
    if (token[5]) begin
      op_c  <= w18_i;
      op_dm <= w18_q - w18_i;
      op_dp <= w18_q + w18_i;
    end
    if (token[1])
      bin_g <= w_point[5:1];
    if (token[7]) begin
      mac_first <= bin_g == 5'd4;
      mac_last  <= bin_g == 5'd24;
    end
  end

  // BASIS READ
  // Words {q, g0} and {q, g1} for q = 0..3, so that both points of a tap pair are in
  // hand after every second read.
  logic [7:0] read_step;

  assign read_step = token[9:2];
  assign bas_req   = |read_step;
  assign bas_addr  = {|read_step[7:4], |{read_step[7:6], read_step[3:2]}, bin_g,
                      |{read_step[7], read_step[5], read_step[3], read_step[1]}};

  // PRE-ADD
  // w is the same at both points of a bin, so B[n][g0] w + B[n][g1] w is computed as
  // (B[n][g0] + B[n][g1]) w, which is exact. The second tap of a word waits in the spare
  // register and moves to the front in the next cycle, so no select sits before the
  // multipliers.
  logic [63:0]             basis_word;
  logic [63:0]             basis_first;
  logic [1:0][16:0]        pre_a;       // [tap of word] B.i sum
  logic [1:0][16:0]        pre_b;       // B.q sum
  logic [1:0][17:0]        pre_ab;
  logic signed [16:0]      front_a;
  logic signed [16:0]      front_b;
  logic signed [17:0]      front_ab;
  logic [51:0]             spare;       // {ab, b, a} of the second tap
  logic                    clk_basis;
  logic                    pre_load;

  iqt_clkgate u_gate_basis (
    .clk     (clk),
    .en      (|token[10:3]),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (clk_basis)
  );

  always_ff @(posedge clk_basis) begin
    basis_word  <= bas_rdata;
    basis_first <= basis_word;
  end

  for (genvar t = 0; t < 2; t++) begin : g_pre
    logic signed [15:0] first_i;
    logic signed [15:0] first_q;
    logic signed [15:0] second_i;
    logic signed [15:0] second_q;

    assign first_i  = basis_first[32*t +: 16];
    assign first_q  = basis_first[32*t + 16 +: 16];
    assign second_i = basis_word[32*t +: 16];
    assign second_q = basis_word[32*t + 16 +: 16];
    assign pre_a[t]  = 17'(first_i) + 17'(second_i);
    assign pre_b[t]  = 17'(first_q) + 17'(second_q);
    assign pre_ab[t] = 18'(first_i) + 18'(second_i) + 18'(first_q) + 18'(second_q);
  end

  assign pre_load = token[5] || token[7] || token[9] || token[11];

  always_ff @(posedge clk) begin
    if (pre_load) begin
      front_a  <= pre_a[0];
      front_b  <= pre_b[0];
      front_ab <= pre_ab[0];
      spare    <= {pre_ab[1], pre_b[1], pre_a[1]};
    end else begin
      {front_ab, front_b, front_a} <= spare;
    end
  end

  // PRODUCTS
  // Each product is reduced to a sum row and a carry row in its first stage. The low 21
  // bits are resolved in the next stage, in time for the low accumulator half, and the
  // upper 16 bits one stage later with that carry, in time for the high half.
  function automatic logic [73:0] carry_save(input logic [36:0] a, input logic [36:0] b,
                                             input logic [36:0] c);
    logic [36:0] majority;
    majority   = (a & b) | (a & c) | (b & c);
    carry_save = {majority[35:0], 1'b0, a ^ b ^ c};
  endfunction

  // The row of the sign bit of y is added inverted, and its +1 enters the free bit 0 of
  // the last carry row.
  function automatic logic [73:0] product_rows(input logic signed [17:0] x,
                                               input logic signed [18:0] y);
    logic [36:0] x_ext;
    logic [36:0] level0 [19];
    logic [36:0] level1 [13];
    logic [36:0] level2 [9];
    logic [36:0] level3 [6];
    logic [36:0] level4 [4];
    logic [36:0] level5 [3];
    logic [73:0] pair;

    x_ext = 37'(x);
    for (int i = 0; i < 18; i++)
      level0[i] = (x_ext & {37{y[i]}}) << i;
    level0[18] = ~((x_ext & {37{y[18]}}) << 18);

    for (int t = 0; t < 6; t++) begin
      pair            = carry_save(level0[3*t], level0[3*t+1], level0[3*t+2]);
      level1[2*t]     = pair[36:0];
      level1[2*t+1]   = pair[73:37];
    end
    level1[12] = level0[18];

    for (int t = 0; t < 4; t++) begin
      pair            = carry_save(level1[3*t], level1[3*t+1], level1[3*t+2]);
      level2[2*t]     = pair[36:0];
      level2[2*t+1]   = pair[73:37];
    end
    level2[8] = level1[12];

    for (int t = 0; t < 3; t++) begin
      pair            = carry_save(level2[3*t], level2[3*t+1], level2[3*t+2]);
      level3[2*t]     = pair[36:0];
      level3[2*t+1]   = pair[73:37];
    end

    for (int t = 0; t < 2; t++) begin
      pair            = carry_save(level3[3*t], level3[3*t+1], level3[3*t+2]);
      level4[2*t]     = pair[36:0];
      level4[2*t+1]   = pair[73:37];
    end

    pair      = carry_save(level4[0], level4[1], level4[2]);
    level5[0] = pair[36:0];
    level5[1] = pair[73:37];
    level5[2] = level4[3];

    pair         = carry_save(level5[0], level5[1], level5[2]);
    product_rows = {pair[73:38], 1'b1, pair[36:0]};
  endfunction

  logic [2:0][73:0] rows;          // [k1, k2, k3] {carry, sum}
  logic [2:0][21:0] k_low;         // {carry, bits 20:0}
  logic [2:0][15:0] rows_sum_up;
  logic [2:0][15:0] rows_carry_up;

  always_ff @(posedge clk) begin
    rows[0] <= product_rows(front_ab, 19'($signed(op_c)));
    rows[1] <= product_rows(18'(front_a), op_dm);
    rows[2] <= product_rows(18'(front_b), op_dp);
  end

  for (genvar p = 0; p < 3; p++) begin : g_resolve
    always_ff @(posedge clk) begin
      k_low[p]         <= {1'b0, rows[p][20:0]} + {1'b0, rows[p][57:37]};
      rows_sum_up[p]   <= rows[p][36:21];
      rows_carry_up[p] <= rows[p][73:58];
    end
  end

  // ACCUMULATORS
  // Eight entries, one per tap, rotate so that the tap being added is always at the
  // front. Each 42-bit sum is split into a low half of 21 bits, and a high half that is
  // added one cycle later with both carries of the low half. Both queues rotate eight
  // times per bin, so every tap is back in place at the end of a bin.
  function automatic logic [22:0] add3_low(input logic [20:0] x, input logic [20:0] y,
                                           input logic [20:0] z, input logic carry_in);
    logic [20:0] sum_bits;
    logic [20:0] carry_bits;
    logic [21:0] total;
    sum_bits   = x ^ y ^ z;
    carry_bits = (x & y) | (x & z) | (y & z);
    total      = {1'b0, sum_bits} + {1'b0, carry_bits[19:0], carry_in};
    add3_low   = {carry_bits[20], total};
  endfunction

  function automatic logic [20:0] add3_high(input logic [20:0] x, input logic [20:0] y,
                                            input logic [20:0] z, input logic [1:0] carry_in);
    logic [20:0] sum_bits;
    logic [20:0] carry_bits;
    sum_bits   = x ^ y ^ z;
    carry_bits = (x & y) | (x & z) | (y & z);
    add3_high  = sum_bits + {carry_bits[19:0], carry_in[1]} + 21'(carry_in[0]);
  endfunction

  logic [7:0][1:0][20:0] acc_low;    // [tap][I, Q]
  logic [7:0][1:0][20:0] acc_high;
  logic [7:0][1:0][41:0] acc;
  logic [1:0][20:0]      low_new;
  logic [1:0][20:0]      high_new;
  logic [1:0][1:0]       low_carry;  // [I, Q] {csa, cpa}
  logic [15:0]           upper_k1;
  logic [15:0]           upper_k2;
  logic [15:0]           upper_k3;
  logic                  high_first;
  logic                  high_last;
  logic                  clk_low;
  logic                  clk_high;

  for (genvar x = 0; x < 2; x++) begin : g_low
    logic [20:0] front;
    logic [20:0] other;
    logic [22:0] sum;

    assign front = mac_first ? 21'd0 : acc_low[0][x];
    assign other = (x == 0) ? ~k_low[2][20:0] : k_low[1][20:0];
    assign sum   = add3_low(front, k_low[0][20:0], other, x == 0);

    assign low_new[x] = sum[20:0];

    always_ff @(posedge clk) begin
      low_carry[x] <= sum[22:21];
    end
  end

  always_ff @(posedge clk) begin
    upper_k1    <= rows_sum_up[0] + rows_carry_up[0] + 16'(k_low[0][21]);
    upper_k2    <= rows_sum_up[1] + rows_carry_up[1] + 16'(k_low[1][21]);
    upper_k3    <= rows_sum_up[2] + rows_carry_up[2] + 16'(k_low[2][21]);
    high_first  <= mac_first;
    high_last   <= mac_last;
  end

  for (genvar x = 0; x < 2; x++) begin : g_high
    logic [20:0] front;
    logic [20:0] other;

    assign front = high_first ? 21'd0 : acc_high[0][x];
    assign other = (x == 0) ? ~21'($signed(upper_k3)) : 21'($signed(upper_k2));

    assign high_new[x] = add3_high(front, 21'($signed(upper_k1)), other, low_carry[x]);
  end

  iqt_clkgate u_gate_low (
    .clk     (clk),
    .en      (|token[15:8]),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (clk_low)
  );

  iqt_clkgate u_gate_high (
    .clk     (clk),
    .en      (|token[16:9]),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (clk_high)
  );

  always_ff @(posedge clk_low) begin
    acc_low <= {low_new, acc_low[7:1]};
  end

  always_ff @(posedge clk_high) begin
    acc_high <= {high_new, acc_high[7:1]};
  end

  for (genvar n = 0; n < 8; n++) begin : g_acc
    assign acc[n][0] = {acc_high[n][0], acc_low[n][0]};
    assign acc[n][1] = {acc_high[n][1], acc_low[n][1]};
  end

  // TAPS
  // rsr(acc, 24) needs bits 41:23 only, so the taps are taken from the high queue as each
  // final high half lands at its back.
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

  logic tap_last;
  logic tap_shift;
  logic clk_taps;

  always_ff @(posedge clk) begin
    tap_last <= high_last;
  end

  assign tap_shift = tap_last && (|token[17:10]);

  iqt_clkgate u_gate_taps (
    .clk     (clk),
    .en      (tap_shift),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (clk_taps)
  );

  always_ff @(posedge clk_taps) begin
    upd_taps <= {to_tap(acc[7][1]), to_tap(acc[7][0]), upd_taps[127:16]};
  end

  // JOB END
  logic job_end;

  assign job_end = tap_last && token[17];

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
