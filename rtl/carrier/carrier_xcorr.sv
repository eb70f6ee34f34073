// Cross term and power of one bin pair, six 16x16 products over three register stages.
module carrier_xcorr #(
  parameter  int SUBBANDS = 8,
  localparam int BIN_BITS = $clog2(SUBBANDS)
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                start,

  // OPERANDS FROM S5
  input  logic                in_valid,
  input  logic                in_last,
  input  logic                in_window_first,
  input  logic [BIN_BITS-1:0] in_k,
  input  logic signed [15:0]  own_i,
  input  logic signed [15:0]  own_q,
  input  logic signed [15:0]  received_i,
  input  logic signed [15:0]  received_q,

  // CLOSE LOOKAHEAD
  output logic                ahead_valid,
  output logic                ahead_last,

  // RESULTS
  output logic                out_valid,
  output logic                out_last,
  output logic                out_window_first,
  output logic [BIN_BITS-1:0] out_k,
  output logic signed [31:0]  cross_i,
  output logic signed [31:0]  cross_q,
  output logic signed [31:0]  power
);

  // Every 16-bit operand is split into a signed high byte and an unsigned low byte, and
  // x * y = hh 2^16 + (hl + lh) 2^8 + ll. hh, hl and lh fit 16 signed bits, ll 16 unsigned.
  typedef struct packed {
    logic signed [15:0] high_high;
    logic signed [15:0] high_low;
    logic signed [15:0] low_high;
    logic        [15:0] low_low;
  } partial_t;

  typedef struct packed {
    logic signed [15:0] high_high;
    logic signed [15:0] high_low;
    logic        [15:0] low_low;
  } square_t;

  function automatic partial_t split_product(input logic [15:0] x, input logic [15:0] y);
    logic signed [7:0] x_high;
    logic signed [7:0] y_high;
    logic signed [8:0] x_low;
    logic signed [8:0] y_low;
    partial_t          result;
    x_high = x[15:8];
    y_high = y[15:8];
    x_low = {1'b0, x[7:0]};
    y_low = {1'b0, y[7:0]};
    result.high_high = x_high * y_high;
    result.high_low = x_high * y_low;
    result.low_high = x_low * y_high;
    result.low_low = x[7:0] * y[7:0];
    return result;
  endfunction

  function automatic square_t split_square(input logic [15:0] x);
    logic signed [7:0] x_high;
    logic signed [8:0] x_low;
    square_t           result;
    x_high = x[15:8];
    x_low = {1'b0, x[7:0]};
    result.high_high = x_high * x_high;
    result.high_low = x_high * x_low;
    result.low_low = x[7:0] * x[7:0];
    return result;
  endfunction

  // STAGE 1: PARTIAL PRODUCTS
  logic     valid_1;
  logic     last_1;
  logic     window_first_1;
  logic [BIN_BITS-1:0] k_1;
  partial_t own_i_received_i;
  partial_t own_q_received_q;
  partial_t own_i_received_q;
  partial_t own_q_received_i;
  square_t  own_i_square;
  square_t  own_q_square;

  always_ff @(posedge clk) begin
    if (rst || start)
      valid_1 <= 1'b0;
    else
      valid_1 <= in_valid;
  end

  always_ff @(posedge clk) begin
    last_1            <= in_last;
    window_first_1    <= in_window_first;
    k_1               <= in_k;
    own_i_received_i  <= split_product(own_i, received_i);
    own_q_received_q  <= split_product(own_q, received_q);
    own_i_received_q  <= split_product(own_i, received_q);
    own_q_received_i  <= split_product(own_q, received_i);
    own_i_square      <= split_square(own_i);
    own_q_square      <= split_square(own_q);
  end

  assign ahead_valid = valid_1;
  assign ahead_last  = last_1;

  // STAGE 2: OUTER AND MIDDLE SUMS
  logic               valid_2;
  logic               last_2;
  logic               window_first_2;
  logic [BIN_BITS-1:0] k_2;
  logic signed [31:0] cross_i_outer;
  logic signed [31:0] cross_q_outer;
  logic signed [31:0] power_outer;
  logic signed [17:0] cross_i_middle;
  logic signed [17:0] cross_q_middle;
  logic signed [17:0] power_middle;

  always_ff @(posedge clk) begin
    if (rst || start)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
  end

  always_ff @(posedge clk) begin
    last_2         <= last_1;
    window_first_2 <= window_first_1;
    k_2            <= k_1;
    cross_i_outer  <= {own_i_received_i.high_high, own_i_received_i.low_low}
                    - {own_q_received_q.high_high, own_q_received_q.low_low};
    cross_q_outer  <= {own_i_received_q.high_high, own_i_received_q.low_low}
                    + {own_q_received_i.high_high, own_q_received_i.low_low};
    power_outer    <= {own_i_square.high_high, own_i_square.low_low}
                    + {own_q_square.high_high, own_q_square.low_low};
    cross_i_middle <= 18'(own_i_received_i.high_low) + 18'(own_i_received_i.low_high)
                    - 18'(own_q_received_q.high_low) - 18'(own_q_received_q.low_high);
    cross_q_middle <= 18'(own_i_received_q.high_low) + 18'(own_i_received_q.low_high)
                    + 18'(own_q_received_i.high_low) + 18'(own_q_received_i.low_high);
    power_middle   <= (18'(own_i_square.high_low) + 18'(own_q_square.high_low)) <<< 1;
  end

  // STAGE 3: FINAL SUMS
  // The sums wrap modulo 2^32, which is exact because no bin component exceeds 23,200.
  always_ff @(posedge clk) begin
    if (rst || start)
      out_valid <= 1'b0;
    else
      out_valid <= valid_2;
  end

  always_ff @(posedge clk) begin
    out_last         <= last_2;
    out_window_first <= window_first_2;
    out_k            <= k_2;
    cross_i          <= cross_i_outer + (32'(cross_i_middle) <<< 8);
    cross_q          <= cross_q_outer + (32'(cross_q_middle) <<< 8);
    power            <= power_outer + (32'(power_middle) <<< 8);
  end

endmodule
