// Radix-2^2 single-path delay-feedback FFT of one carrier, bit-reversed output.
module carrier_fft #(
  parameter int SUBBANDS = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        clear,
  input  logic                        scan_en,
  input  logic                        adv,
  input  logic signed [11:0]          in_i,
  input  logic signed [11:0]          in_q,
  output logic                        out_valid,
  output logic [$clog2(SUBBANDS)-1:0] out_pos,
  output logic signed [15:0]          out_i,
  output logic signed [15:0]          out_q
);

  localparam int N        = SUBBANDS;
  localparam int STAGES   = $clog2(N);
  localparam int POS_BITS = $clog2(N);

  // PIPELINE SHAPE
  function automatic bit twiddle_after(input int stage);
    return (stage % 2 == 1) && ((N >> (stage - 1)) > 4);
  endfunction

  function automatic int stage_offset(input int stage);
    int offset;
    offset = 0;
    for (int s = 0; s < stage; s++) begin
      offset += (N >> s) / 2 + 1;
      if (twiddle_after(s))
        offset += 3;
    end
    return offset;
  endfunction

  localparam int TOTAL = stage_offset(STAGES);  // sample u to output position u

  // TWIDDLE TABLE
  // T(m, 32) = {round(16384 cos(2 pi m / 32)), round(-16384 sin(2 pi m / 32))}, round(x) = floor(x + 0.5)
  function automatic logic [31:0] twiddle_rom(input logic [4:0] index);
    case (index)
      5'd0:  twiddle_rom = {16'sd16384, 16'sd0};
      5'd1:  twiddle_rom = {16'sd16069, -16'sd3196};
      5'd2:  twiddle_rom = {16'sd15137, -16'sd6270};
      5'd3:  twiddle_rom = {16'sd13623, -16'sd9102};
      5'd4:  twiddle_rom = {16'sd11585, -16'sd11585};
      5'd5:  twiddle_rom = {16'sd9102, -16'sd13623};
      5'd6:  twiddle_rom = {16'sd6270, -16'sd15137};
      5'd7:  twiddle_rom = {16'sd3196, -16'sd16069};
      5'd8:  twiddle_rom = {16'sd0, -16'sd16384};
      5'd9:  twiddle_rom = {-16'sd3196, -16'sd16069};
      5'd10: twiddle_rom = {-16'sd6270, -16'sd15137};
      5'd11: twiddle_rom = {-16'sd9102, -16'sd13623};
      5'd12: twiddle_rom = {-16'sd11585, -16'sd11585};
      5'd13: twiddle_rom = {-16'sd13623, -16'sd9102};
      5'd14: twiddle_rom = {-16'sd15137, -16'sd6270};
      5'd15: twiddle_rom = {-16'sd16069, -16'sd3196};
      5'd16: twiddle_rom = {-16'sd16384, 16'sd0};
      5'd17: twiddle_rom = {-16'sd16069, 16'sd3196};
      5'd18: twiddle_rom = {-16'sd15137, 16'sd6270};
      5'd19: twiddle_rom = {-16'sd13623, 16'sd9102};
      5'd20: twiddle_rom = {-16'sd11585, 16'sd11585};
      5'd21: twiddle_rom = {-16'sd9102, 16'sd13623};
      5'd22: twiddle_rom = {-16'sd6270, 16'sd15137};
      5'd23: twiddle_rom = {-16'sd3196, 16'sd16069};
      5'd24: twiddle_rom = {16'sd0, 16'sd16384};
      5'd25: twiddle_rom = {16'sd3196, 16'sd16069};
      5'd26: twiddle_rom = {16'sd6270, 16'sd15137};
      5'd27: twiddle_rom = {16'sd9102, 16'sd13623};
      5'd28: twiddle_rom = {16'sd11585, 16'sd11585};
      5'd29: twiddle_rom = {16'sd13623, 16'sd9102};
      5'd30: twiddle_rom = {16'sd15137, 16'sd6270};
      5'd31: twiddle_rom = {16'sd16069, 16'sd3196};
    endcase
  endfunction

  // STAGE CHAIN
  logic signed [15:0] link_re [STAGES+1];
  logic signed [15:0] link_im [STAGES+1];

  assign link_re[0] = {in_i[11], in_i, 3'b000};
  assign link_im[0] = {in_q[11], in_q, 3'b000};

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int BLOCK_BITS = STAGES - s;
    localparam int HALF       = (N >> s) / 2;
    localparam bit ROTATE     = (s % 2 == 1);
    localparam int COUNT_BITS = BLOCK_BITS + (ROTATE ? 1 : 0);
    localparam logic [COUNT_BITS-1:0] COUNT_START = COUNT_BITS'(-stage_offset(s));

    logic [COUNT_BITS-1:0] position;   // stream position of link[s] within the block
    logic                  fill;
    logic                  rotate_now;

    logic                  stage_clk;
    logic signed [15:0]    delay_re [HALF];
    logic signed [15:0]    delay_im [HALF];
    logic signed [15:0]    head_re;
    logic signed [15:0]    head_im;
    logic signed [15:0]    b_re;
    logic signed [15:0]    b_im;
    logic signed [16:0]    add_re;
    logic signed [16:0]    sub_re;
    logic signed [16:0]    add_im;
    logic signed [16:0]    sub_im;
    logic signed [15:0]    sum_re;
    logic signed [15:0]    sum_im;
    logic signed [15:0]    diff_re;
    logic signed [15:0]    diff_im;
    logic signed [15:0]    result_re;
    logic signed [15:0]    result_im;

    // POSITION
    always_ff @(posedge clk) begin
      if (rst || clear)
        position <= COUNT_START;
      else if (adv)
        position <= position + 1'b1;
    end

    assign fill = !position[BLOCK_BITS-1];

    // The -j after the previous even stage only ever hits the live operand of this
    // stage, so it is done by swapping b and exchanging the imaginary add and subtract.
    if (ROTATE) begin : g_rotate
      assign rotate_now = position[BLOCK_BITS] & position[BLOCK_BITS-1];
    end else begin : g_plain
      assign rotate_now = 1'b0;
    end

    // BUTTERFLY
    assign head_re = delay_re[HALF-1];
    assign head_im = delay_im[HALF-1];
    assign b_re    = rotate_now ? link_im[s] : link_re[s];
    assign b_im    = rotate_now ? link_re[s] : link_im[s];

    // rnd1 is taken as bits 16:1 of (a +- b + 1)
    assign add_re = head_re + b_re + 17'sd1;
    assign sub_re = head_re - b_re + 17'sd1;
    assign add_im = head_im + b_im + 17'sd1;
    assign sub_im = head_im - b_im + 17'sd1;

    assign sum_re  = add_re[16:1];
    assign diff_re = sub_re[16:1];
    assign sum_im  = rotate_now ? sub_im[16:1] : add_im[16:1];
    assign diff_im = rotate_now ? add_im[16:1] : sub_im[16:1];

    // DELAY LINE AND OUTPUT REGISTER
    iqt_clkgate u_stage_gate (
      .clk     (clk),
      .en      (adv),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      delay_re[0] <= fill ? link_re[s] : diff_re;
      delay_im[0] <= fill ? link_im[s] : diff_im;
      for (int d = 1; d < HALF; d++) begin
        delay_re[d] <= delay_re[d-1];
        delay_im[d] <= delay_im[d-1];
      end
      result_re <= fill ? head_re : sum_re;
      result_im <= fill ? head_im : sum_im;
    end

    // TWIDDLE MULTIPLIER
    if (twiddle_after(s)) begin : g_twiddle
      localparam int SCALE = 5 - COUNT_BITS;  // W_M^e is W_32^(e << SCALE)

      logic                   mult_clk;
      logic [COUNT_BITS-1:0]  twiddle_pos;
      logic [COUNT_BITS-3:0]  inner;
      logic [1:0]             rotation;
      logic [4:0]             exponent;
      logic [4:0]             twiddle_index;
      logic signed [15:0]     twiddle_re;
      logic signed [15:0]     twiddle_im;
      logic signed [15:0]     factor_a [4];
      logic signed [15:0]     factor_t [4];
      logic signed [31:0]     real_product [4];
      logic signed [31:0]     mix_re;
      logic signed [31:0]     mix_im;
      logic signed [15:0]     product_re;
      logic signed [15:0]     product_im;

      // Index of the word entering result_re/im this cycle, so that the twiddle
      // register lines up with it.
      assign twiddle_pos   = position - COUNT_BITS'(HALF);
      assign inner         = twiddle_pos[COUNT_BITS-3:0];
      assign rotation      = {twiddle_pos[COUNT_BITS-2], twiddle_pos[COUNT_BITS-1]};
      assign exponent      = inner * rotation;
      assign twiddle_index = exponent << SCALE;

      iqt_clkgate u_mult_gate (
        .clk     (clk),
        .en      (adv),
        .rst     (rst),
        .test_en (scan_en),
        .gclk    (mult_clk)
      );

      always_ff @(posedge mult_clk) begin
        {twiddle_re, twiddle_im} <= twiddle_rom(twiddle_index);
      end

      // REAL PRODUCTS
      // rr, ii, ri, ir
      assign factor_a = '{result_re, result_im, result_re, result_im};
      assign factor_t = '{twiddle_re, twiddle_im, twiddle_im, twiddle_re};

      // Each 16x16 product is split into four 8x8 products of signed high and unsigned
      // low bytes, so that no carry chain in the first stage is longer than 16 bits.
      for (genvar p = 0; p < 4; p++) begin : g_product
        logic signed [15:0] high_high;
        logic        [15:0] low_low;
        logic signed [15:0] high_low;
        logic signed [15:0] low_high;
        logic        [31:0] outer;
        logic signed [15:0] cross_a;
        logic signed [15:0] cross_b;
        logic signed [31:0] full;

        assign high_high = $signed(factor_a[p][15:8]) * $signed(factor_t[p][15:8]);
        assign low_low   = factor_a[p][7:0] * factor_t[p][7:0];
        assign high_low  = $signed(factor_a[p][15:8]) * $signed({1'b0, factor_t[p][7:0]});
        assign low_high  = $signed({1'b0, factor_a[p][7:0]}) * $signed(factor_t[p][15:8]);

        always_ff @(posedge mult_clk) begin
          outer   <= {high_high, low_low};
          cross_a <= high_low;
          cross_b <= low_high;

          full    <= $signed(outer) + (32'(cross_a) <<< 8) + (32'(cross_b) <<< 8);
        end

        assign real_product[p] = full;
      end

      // rsr(., 14)
      assign mix_re = real_product[0] - real_product[1] + 32'sd8192;
      assign mix_im = real_product[2] + real_product[3] + 32'sd8192;

      always_ff @(posedge mult_clk) begin
        product_re <= mix_re[29:14];
        product_im <= mix_im[29:14];
      end

      assign link_re[s+1] = product_re;
      assign link_im[s+1] = product_im;
    end else begin : g_direct
      assign link_re[s+1] = result_re;
      assign link_im[s+1] = result_im;
    end
  end

  assign out_i = link_re[STAGES];
  assign out_q = link_im[STAGES];

  // OUTPUT VALID
  localparam logic [POS_BITS-1:0] POS_START = POS_BITS'(-TOTAL);
  localparam logic [POS_BITS-1:0] LOAD_POS  = POS_BITS'(N - 1 - TOTAL);

  logic loaded;   // first frame fully entered
  logic primed;   // output holds a frame of this run

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      out_pos <= POS_START;
      loaded  <= 1'b0;
      primed  <= 1'b0;
    end else if (adv) begin
      out_pos <= out_pos + 1'b1;
      if (out_pos == LOAD_POS)
        loaded <= 1'b1;
      if (loaded && out_pos == POS_BITS'(N - 1))
        primed <= 1'b1;
    end
  end

  assign out_valid = adv & primed;

endmodule
