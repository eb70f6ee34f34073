// Per-bin window accumulators of cross term and power with the close write.
module carrier_accum #(
  parameter  int SUBBANDS = 8,
  localparam int BIN_BITS = $clog2(SUBBANDS)
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                start,
  input  logic                scan_en,
  input  logic [3:0]          cfg_shift,

  // TERMS
  input  logic                in_valid,
  input  logic                in_last,
  input  logic                in_window_first,
  input  logic [BIN_BITS-1:0] in_k,
  input  logic signed [31:0]  cross_i,
  input  logic signed [31:0]  cross_q,
  input  logic signed [31:0]  power,

  // CLOSE WRITE
  output logic                write_en,
  output logic [BIN_BITS-1:0] write_k,
  output logic signed [31:0]  write_cross_i,
  output logic signed [31:0]  write_cross_q,
  output logic signed [31:0]  write_power
);

  logic signed [31:0] acc_cross_i [SUBBANDS];
  logic signed [31:0] acc_cross_q [SUBBANDS];
  logic signed [31:0] acc_power   [SUBBANDS];

  function automatic logic signed [31:0] sat32(input logic signed [32:0] value);
    if (value[32] != value[31])
      return {value[32], {31{value[31]}}};
    return value[31:0];
  endfunction

  // STAGE A: SHIFT AND READ
  logic                valid_a;
  logic                last_a;
  logic [BIN_BITS-1:0] k_a;
  logic signed [31:0]  term_cross_i;
  logic signed [31:0]  term_cross_q;
  logic signed [31:0]  term_power;
  logic signed [31:0]  base_cross_i;
  logic signed [31:0]  base_cross_q;
  logic signed [31:0]  base_power;

  always_ff @(posedge clk) begin
    if (rst || start)
      valid_a <= 1'b0;
    else
      valid_a <= in_valid;
  end

  // The first frame of a window starts from zero instead of the stored sum.
  always_ff @(posedge clk) begin
    last_a       <= in_last;
    k_a          <= in_k;
    term_cross_i <= cross_i >>> cfg_shift;
    term_cross_q <= cross_q >>> cfg_shift;
    term_power   <= power >>> cfg_shift;
    base_cross_i <= in_window_first ? '0 : acc_cross_i[in_k];
    base_cross_q <= in_window_first ? '0 : acc_cross_q[in_k];
    base_power   <= in_window_first ? '0 : acc_power[in_k];
  end

  // STAGE B: ADD
  logic                valid_b;
  logic                last_b;
  logic [BIN_BITS-1:0] k_b;
  logic signed [32:0]  sum_cross_i;
  logic signed [32:0]  sum_cross_q;
  logic signed [32:0]  sum_power;

  always_ff @(posedge clk) begin
    if (rst || start)
      valid_b <= 1'b0;
    else
      valid_b <= valid_a;
  end

  always_ff @(posedge clk) begin
    last_b      <= last_a;
    k_b         <= k_a;
    sum_cross_i <= 33'(base_cross_i) + 33'(term_cross_i);
    sum_cross_q <= 33'(base_cross_q) + 33'(term_cross_q);
    sum_power   <= 33'(base_power) + 33'(term_power);
  end

  // SATURATE AND WRITE
  // The same bin returns no sooner than SUBBANDS cycles later, well after this write,
  // so stage A never reads a stale sum.
  assign write_cross_i = sat32(sum_cross_i);
  assign write_cross_q = sat32(sum_cross_q);
  assign write_power   = sat32(sum_power);
  assign write_en      = valid_b & last_b;
  assign write_k       = k_b;

  for (genvar bin = 0; bin < SUBBANDS; bin++) begin : g_bin
    logic               bin_clk;
    logic signed [31:0] stored_cross_i;
    logic signed [31:0] stored_cross_q;
    logic signed [31:0] stored_power;

    iqt_clkgate u_gate (
      .clk     (clk),
      .en      (valid_b && k_b == BIN_BITS'(bin)),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (bin_clk)
    );

    always_ff @(posedge bin_clk) begin
      stored_cross_i <= write_cross_i;
      stored_cross_q <= write_cross_q;
      stored_power   <= write_power;
    end

    assign acc_cross_i[bin] = stored_cross_i;
    assign acc_cross_q[bin] = stored_cross_q;
    assign acc_power[bin]   = stored_power;
  end

endmodule
