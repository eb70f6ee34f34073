// Per-point image coefficient, pair check, history write and edge check.
module top_solver (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic                   job_start,
  input  logic                   job_done,
  input  logic [7:0]             cfg_map,
  input  logic [31:0]            cfg_edge,
  input  logic                   pair_ready,
  output logic                   pair_load,
  input  logic [3:0][1:0][37:0]  hold_cross_i,
  input  logic [3:0][1:0][37:0]  hold_cross_q,
  input  logic [3:0][1:0][37:0]  hold_power,
  output logic                   his_req,
  output logic [7:0]             his_addr,
  output logic [63:0]            his_data,
  output logic                   w_valid,      // w_value holds one component of the bin at w_point
  output logic                   w_is_q,
  output logic [31:0]            w_value,
  output logic [5:0]             w_point,
  output logic                   flag_pair_err,
  output logic                   flag_edge_err,
  output logic                   flag_zero_den
);

  localparam int LAST_TOKEN = 51;

  // BIN SEQUENCER
  // One bin every eight cycles. Both response points of a bin share its w, so each bin
  // is solved once and written to the history twice.
  logic       run;
  logic [2:0] phase;
  logic [2:0] bin;
  logic [2:0] pair;
  logic       two_bin;
  logic       last_bin;
  logic       issue;

  logic [LAST_TOKEN:1] token;   // token[n]: a bin was issued n cycles ago

  assign two_bin   = pair[1:0] != 2'd0;
  assign last_bin  = two_bin ? (bin == 3'd7) : (bin == 3'd3);
  assign pair_load = !run && pair_ready;
  assign issue     = run && (phase == 3'd0);

  // The pair counter starts each job at 7 so that the first load makes it 0.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      run   <= 1'b0;
      phase <= '0;
      bin   <= '0;
      pair  <= 3'd7;
    end else begin
      if (job_start)
        pair <= 3'd7;
      if (pair_load) begin
        run   <= 1'b1;
        phase <= '0;
        bin   <= '0;
        pair  <= pair + 3'd1;
      end else if (run) begin
        phase <= phase + 3'd1;
        if (phase == 3'd7) begin
          bin <= bin + 3'd1;
          if (last_bin)
            run <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start)
      token <= '0;
    else
      token <= {token[LAST_TOKEN-1:1], issue};
  end

  // OPERAND SELECT
  // The own bin is read from the hold buffer in phase 0 and its partner (map[c], -b)
  // in phase 1, so one multiplexer serves both. The word is decoded to one-hot a cycle
  // ahead, and each field and half has its own copy, so that the select enters the
  // multiplexer straight from a register.
  logic [1:0]  own_carrier;
  logic        own_bin;
  logic [1:0]  partner_carrier;
  logic        partner_bin;
  logic [1:0]  sel_carrier;
  logic        sel_bin;
  logic [2:0]  sel_word;
  logic [2:0]  own_column;

  // The hold buffer is read through flat copies, because Icarus cannot select a
  // packed array with two variable indices.
  logic [303:0] flat_cross_i;
  logic [303:0] flat_cross_q;
  logic [303:0] flat_power;

  assign flat_cross_i = hold_cross_i;
  assign flat_cross_q = hold_cross_q;
  assign flat_power   = hold_power;

  assign own_carrier     = two_bin ? bin[2:1] : bin[1:0];
  assign own_bin         = two_bin && bin[0];
  assign partner_carrier = cfg_map[2*own_carrier +: 2];
  assign partner_bin     = two_bin && !bin[0];
  assign sel_carrier     = phase[0] ? partner_carrier : own_carrier;
  assign sel_bin         = phase[0] ? partner_bin : own_bin;
  assign sel_word        = {sel_carrier, sel_bin};
  assign own_column      = own_bin ? 3'd4 - pair : pair + 3'd4;

  logic [2:0][1:0][37:0] sel_value;   // [cross I, cross Q, power][half]
  logic [37:0]           sel_cross_i;
  logic [37:0]           sel_cross_q;
  logic [37:0]           sel_power;

  for (genvar f = 0; f < 3; f++) begin : g_select
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [7:0]   word_hot;
      logic [303:0] source;

      (* keep *) always_ff @(posedge clk) begin
        word_hot <= 8'd1 << sel_word;
      end

      assign source = (f == 0) ? flat_cross_i : (f == 1) ? flat_cross_q : flat_power;

      always_comb begin
        sel_value[f][h] = '0;
        for (int w = 0; w < 8; w++)
          sel_value[f][h] |= source[38*w +: 38] & {38{word_hot[w]}};
      end
    end
  end

  assign sel_cross_i = {sel_value[0][1][37:19], sel_value[0][0][18:0]};
  assign sel_cross_q = {sel_value[1][1][37:19], sel_value[1][0][18:0]};
  assign sel_power   = {sel_value[2][1][37:19], sel_value[2][0][18:0]};

  logic [37:0] own_cross_i;
  logic [37:0] own_cross_q;
  logic [37:0] own_power;
  logic [5:0]  own_point;   // first point of the bin, the second is own_point + 1
  logic [37:0] partner_power;

  always_ff @(posedge clk) begin
    if (issue)
      own_point <= {own_carrier, own_column, 1'b0};
    if (token[1]) begin
      own_cross_i <= sel_cross_i;
      own_cross_q <= sel_cross_q;
      own_power   <= sel_power;
    end
    if (token[2])
      partner_power <= sel_power;
  end

  // PAIR CHECK
  // The compare is split at a register into eight partial results.
  logic [7:0]  pair_differs;
  logic [79:0] pair_own;
  logic [79:0] pair_partner;

  assign pair_own     = {4'd0, own_cross_i, own_cross_q};
  assign pair_partner = {4'd0, sel_cross_i, sel_cross_q};

  always_ff @(posedge clk) begin
    if (token[2])
      for (int part = 0; part < 8; part++)
        pair_differs[part] <= pair_own[10*part +: 10] != pair_partner[10*part +: 10];
  end

  // DENOMINATOR
  logic [20:0] denom_low;     // {carry, bits 19:0}
  logic [17:0] power_upper;
  logic [17:0] partner_upper;
  logic [38:0] denom;

  always_ff @(posedge clk) begin
    if (token[3]) begin
      denom_low     <= {1'b0, own_power[19:0]} + {1'b0, partner_power[19:0]};
      power_upper   <= own_power[37:20];
      partner_upper <= partner_power[37:20];
    end
    if (token[4])
      denom <= {19'($signed(power_upper)) + 19'($signed(partner_upper)) + 19'(denom_low[20]),
                denom_low[19:0]};
  end

  // NORMALIZE
  logic [38:0] norm_upper;
  logic [38:0] norm_upper_next;
  logic [2:0]  shift_upper;
  logic [2:0]  shift_upper_next;
  logic        denom_zero;
  logic [23:0] mant;
  logic [5:0]  expo;
  logic [38:0] norm_lower;
  logic [2:0]  shift_lower;

  always_comb begin
    norm_upper_next  = denom;
    shift_upper_next = '0;
    if (norm_upper_next[38:7] == '0) begin
      norm_upper_next     = {norm_upper_next[6:0], 32'd0};
      shift_upper_next[2] = 1'b1;
    end
    if (norm_upper_next[38:23] == '0) begin
      norm_upper_next     = {norm_upper_next[22:0], 16'd0};
      shift_upper_next[1] = 1'b1;
    end
    if (norm_upper_next[38:31] == '0) begin
      norm_upper_next     = {norm_upper_next[30:0], 8'd0};
      shift_upper_next[0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (token[5]) begin
      norm_upper  <= norm_upper_next;
      shift_upper <= shift_upper_next;
      denom_zero  <= denom == '0;
    end
  end

  always_comb begin
    norm_lower  = norm_upper;
    shift_lower = '0;
    if (norm_lower[38:35] == '0) begin
      norm_lower     = {norm_lower[34:0], 4'd0};
      shift_lower[2] = 1'b1;
    end
    if (norm_lower[38:37] == '0) begin
      norm_lower     = {norm_lower[36:0], 2'd0};
      shift_lower[1] = 1'b1;
    end
    if (!norm_lower[38]) begin
      norm_lower     = {norm_lower[37:0], 1'b0};
      shift_lower[0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (token[6]) begin
      mant <= norm_lower[38:15];
      expo <= 6'd38 - {shift_upper, shift_lower};
    end
  end

  // SIDE CHAIN
  // Stage k moves with divider unit k, so every bin in flight keeps its own C and e.
  logic [3:1][88:0] side;   // {cross_i, cross_q, point, zero, e}

  for (genvar k = 1; k <= 3; k++) begin : g_side
    logic        clk_side;
    logic [88:0] side_in;
    logic [88:0] side_stage;

    if (k == 1) begin : g_first
      assign side_in = {own_cross_i, own_cross_q, own_point, denom_zero, expo};
    end else begin : g_next
      assign side_in = side[k-1];
    end

    iqt_clkgate u_gate (
      .clk     (clk),
      .en      (token[8*k-1]),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (clk_side)
    );

    always_ff @(posedge clk_side) begin
      side_stage <= side_in;
    end

    assign side[k] = side_stage;
  end

  // RECIPROCAL
  // Restoring division of 2^47 - 1 by mant, one quotient bit per cycle. Unit k holds a
  // bin for eight cycles and produces quotient bits 31-8k down to 24-8k. A unit's eighth
  // step is written straight into the next unit, which loads in that cycle, so every
  // subtract works on its own registers. Unit 1 loads the dividend and mant without a
  // step.
  logic [3:1][23:0] rem_next;
  logic [3:1][23:0] div_now;
  logic [3:1][23:0] quotient_next;   // unit k at [8k-1:0]

  for (genvar k = 1; k <= 3; k++) begin : g_divider
    localparam int WIDTH = 8 * k;

    logic             load;
    logic             active;
    logic [24:0]      trial;
    logic [25:0]      diff;
    logic             bit_out;
    logic             clk_unit;
    logic [23:0]      rem_stage;
    logic [23:0]      div_stage;
    logic [WIDTH-1:0] quotient_stage;
    logic [23:0]      rem_load;
    logic [23:0]      div_load;
    logic [WIDTH-1:0] quotient_load;

    assign load    = token[8*k-1];
    assign active  = |token[8*k-1 +: 9];
    assign trial   = {rem_stage, 1'b1};
    assign diff    = {1'b0, trial} - {2'b00, div_stage};
    assign bit_out = !diff[25];

    if (k == 1) begin : g_first
      assign rem_load      = 24'h7FFFFF;
      assign div_load      = mant;
      assign quotient_load = '0;
    end else begin : g_next
      assign rem_load      = rem_next[k-1];
      assign div_load      = div_now[k-1];
      assign quotient_load = {8'd0, quotient_next[k-1][WIDTH-9:0]};
    end

    iqt_clkgate u_gate (
      .clk     (clk),
      .en      (active),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (clk_unit)
    );

    always_ff @(posedge clk_unit) begin
      if (load) begin
        rem_stage      <= rem_load;
        div_stage      <= div_load;
        quotient_stage <= quotient_load;
      end else begin
        rem_stage      <= rem_next[k];
        quotient_stage <= quotient_next[k][WIDTH-1:0];
      end
    end

    assign rem_next[k]      = bit_out ? diff[23:0] : trial[23:0];
    assign div_now[k]       = div_stage;
    assign quotient_next[k] = 24'({quotient_stage[WIDTH-2:0], bit_out});
  end

  // MULTIPLY OPERANDS
  // One 38x6 product per cycle, I over four cycles and then Q. The reciprocal rotates by
  // six bits every cycle, so its low six bits feed the multiplier without a select and
  // are back at r[5:0] when Q starts.
  logic [23:0]        mul_recip;
  logic [37:0]        mul_cross_q;
  logic [5:0]         mul_point;
  logic               mul_zero;
  logic [5:0]         mul_expo;
  logic signed [37:0] mul_x;

  always_ff @(posedge clk) begin
    if (token[31]) begin
      {mul_cross_q, mul_point, mul_zero, mul_expo} <= side[3][50:0];
      mul_recip <= quotient_next[3];
    end else begin
      mul_recip <= {mul_recip[5:0], mul_recip[23:6]};
    end
  end

  always_ff @(posedge clk) begin
    if (token[31])
      mul_x <= side[3][88:51];
    else if (token[35])
      mul_x <= mul_cross_q;
  end

  // PRODUCT C * r
  // Two consecutive 38x6 products form a 12-bit half of r, and the two halves form the
  // product. Each wide sum is split at a register into a low part with its carry and a
  // high part, to keep every carry chain within one stage.
  logic signed [43:0] part;
  logic signed [43:0] part_keep;
  logic [28:0]        half_low;      // {carry, bits 27:0}
  logic signed [15:0] half_upper_a;
  logic signed [21:0] half_upper_b;
  logic signed [49:0] half_product;
  logic signed [49:0] low_keep;
  logic [25:0]        product_low;   // {carry, bits 36:12}
  logic signed [24:0] product_upper;
  logic signed [61:0] product;

  always_ff @(posedge clk) begin
    part      <= mul_x * $signed({1'b0, mul_recip[5:0]});
    part_keep <= part;
  end

  always_ff @(posedge clk) begin
    half_low     <= {{1'b0, part_keep[27:6]} + {1'b0, part[21:0]}, part_keep[5:0]};
    half_upper_a <= part_keep[43:28];
    half_upper_b <= part[43:22];
    half_product <= {22'(half_upper_a) + half_upper_b + 22'(half_low[28]), half_low[27:0]};
  end

  always_ff @(posedge clk) begin
    if (token[36] || token[40])
      low_keep <= half_product;
  end

  always_ff @(posedge clk) begin
    product_low   <= {1'b0, half_product[24:0]} + {1'b0, low_keep[36:12]};
    product_upper <= half_product[49:25];
    product       <= {product_upper + 25'($signed(low_keep[49:37])) + 25'(product_low[25]),
                      product_low[24:0], low_keep[11:0]};
  end

  // SHIFT AND SATURATE
  // rsr(v, e - 6) is computed as (((v << 7) >>> e) + 1) >>> 1, which also covers e < 6.
  logic [5:0]         sh_expo;
  logic signed [68:0] scaled;
  logic               scaled_fits;
  logic signed [33:0] scaled_low;
  logic               scaled_sign;
  logic signed [34:0] rounded;
  logic [31:0]        w_next;
  logic               out_zero;

  always_ff @(posedge clk) begin
    if (token[39]) begin
      sh_expo  <= mul_expo;
      w_point  <= mul_point;
      out_zero <= mul_zero;
    end
  end

  assign scaled = $signed({product, 7'd0}) >>> sh_expo;

  always_ff @(posedge clk) begin
    scaled_fits <= (&scaled[68:33]) || !(|scaled[68:33]);
    scaled_sign <= scaled[68];
    scaled_low  <= scaled[33:0];
  end

  assign rounded = ($signed({scaled_low[33], scaled_low}) + 35'sd1) >>> 1;

  always_comb begin
    if (out_zero)
      w_next = '0;
    else if (!scaled_fits || rounded[34:31] != {4{rounded[34]}})
      w_next = scaled_sign ? 32'h8000_0000 : 32'h7FFF_FFFF;
    else
      w_next = rounded[31:0];
  end

  always_ff @(posedge clk) begin
    w_value <= w_next;
  end

  assign w_valid = token[42] || token[46];
  assign w_is_q  = token[46];

  // HISTORY WRITE
  // The two points of the bin are written four cycles apart, so the engine keeps the
  // history SRAM in one cycle of four as before.
  logic [31:0] w_i_keep;
  logic [63:0] his_word;
  logic [4:0]  his_bin;
  logic [1:0]  job_slot;

  always_ff @(posedge clk) begin
    if (token[42])
      w_i_keep <= w_value;
    if (token[46]) begin
      his_word <= {w_i_keep, w_value};
      his_bin  <= w_point[5:1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start)
      job_slot <= '0;
    else if (job_done)
      job_slot <= job_slot + 2'd1;
  end

  assign his_req  = token[47] || token[51];
  assign his_addr = {job_slot, his_bin, token[51]};
  assign his_data = his_word;

  // EDGE CHECK
  // Points 16c+15 (c = 0..2, the second point of bin 16c+14) are queued one component at
  // a time and meet points 16c+16 in the same order, so one subtractor serves all six
  // comparisons.
  logic [5:0][32:0]   edge_queue;   // {zero, w}
  logic               edge_push;
  logic               edge_pop;
  logic signed [32:0] edge_diff;
  logic               edge_check;
  logic               edge_skip;
  logic [31:0]        edge_mag;
  logic               edge_check_mag;
  logic               edge_skip_mag;
  logic               clk_edge;

  assign edge_push = (w_point[3:0] == 4'd14) && (w_point[5:4] != 2'd3);
  assign edge_pop  = (w_point[3:0] == 4'd0) && (w_point[5:4] != 2'd0);

  iqt_clkgate u_gate_edge (
    .clk     (clk),
    .en      (w_valid && (edge_push || edge_pop)),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (clk_edge)
  );

  always_ff @(posedge clk_edge) begin
    edge_queue <= {{out_zero, w_value}, edge_queue[5:1]};
  end

  always_ff @(posedge clk) begin
    edge_diff <= $signed({w_value[31], w_value}) - $signed({edge_queue[0][31], edge_queue[0][31:0]});
    edge_skip <= out_zero || edge_queue[0][32];
    edge_mag  <= edge_diff[32] ? 32'(-edge_diff) : edge_diff[31:0];
    edge_skip_mag <= edge_skip;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      edge_check     <= 1'b0;
      edge_check_mag <= 1'b0;
    end else begin
      edge_check     <= w_valid && edge_pop;
      edge_check_mag <= edge_check;
    end
  end

  // JOB FLAGS
  always_ff @(posedge clk) begin
    if (rst || start || job_start) begin
      flag_pair_err <= 1'b0;
      flag_edge_err <= 1'b0;
      flag_zero_den <= 1'b0;
    end else begin
      if (token[3] && (|pair_differs))
        flag_pair_err <= 1'b1;
      if (token[6] && denom_zero)
        flag_zero_den <= 1'b1;
      if (edge_check_mag && !edge_skip_mag && edge_mag > cfg_edge)
        flag_edge_err <= 1'b1;
    end
  end

endmodule
