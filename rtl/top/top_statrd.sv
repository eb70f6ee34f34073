// Job sequencing and statistics read of the four partitions, one bin pair at a time.
module top_statrd (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic                   enable,
  input  logic [4:0]             cfg_hist,
  input  logic                   win_done,
  input  logic [4:0]             win_slot,
  input  logic [3:0]             st_gnt,
  input  logic [3:0]             st_rvalid,
  input  logic [383:0]           st_rdata,
  output logic                   st_req,
  output logic [7:0]             st_addr,
  input  logic                   job_done,
  output logic                   job_busy,
  output logic                   job_start,
  output logic                   pair_ready,
  input  logic                   pair_load,
  output logic [3:0][1:0][37:0]  hold_cross_i,   // [carrier][bin of pair]
  output logic [3:0][1:0][37:0]  hold_cross_q,
  output logic [3:0][1:0][37:0]  hold_power
);

  // WINDOW TRACKING
  logic [4:0] window_count;
  logic       window_fresh;
  logic [4:0] newest_slot;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      window_count <= '0;
      window_fresh <= 1'b0;
    end else begin
      if (win_done && window_count != 5'd31)
        window_count <= window_count + 5'd1;
      if (win_done)
        window_fresh <= 1'b1;
      else if (job_start)
        window_fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (win_done)
      newest_slot <= win_slot;
  end

  // JOB STATE
  logic [4:0] base_slot;
  logic [4:0] hist_span;

  // enable rises two cycles ahead of the start that clears the window state, so a job
  // may only begin once that start has been seen. Otherwise a window that closed while
  // enable was 0 would start a job of the old run.
  logic armed;

  always_ff @(posedge clk) begin
    if (rst || !enable)
      armed <= 1'b0;
    else if (start)
      armed <= 1'b1;
  end

  assign job_start = enable && armed && window_fresh && !job_busy && !start;

  always_ff @(posedge clk) begin
    if (rst || start)
      job_busy <= 1'b0;
    else if (job_start)
      job_busy <= 1'b1;
    else if (job_done)
      job_busy <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      base_slot <= newest_slot;
      hist_span <= (cfg_hist < window_count) ? cfg_hist : window_count;
    end
  end

  // READ SEQUENCER
  logic       read_active;
  logic [2:0] read_pair;
  logic [4:0] read_index;
  logic       read_bin;
  logic       acc_full;
  logic       two_bin;
  logic       slot_done;
  logic       pair_done;
  logic       issue;
  logic       reply;
  logic       reply_bin;
  logic       reply_last;
  logic       mid_valid;    // middle parts of the accumulators are written
  logic       mid_bin;
  logic       mid_last;
  logic       high_valid;   // high parts of the accumulators are written
  logic       high_bin;
  logic       high_last;

  assign two_bin   = read_pair[1:0] != 2'd0;
  assign slot_done = !two_bin || read_bin;
  assign pair_done = slot_done && (read_index == hist_span - 5'd1);
  assign issue     = read_active && (&st_gnt);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      read_active <= 1'b0;
      read_pair   <= '0;
      read_index  <= '0;
      read_bin    <= 1'b0;
      acc_full    <= 1'b0;
    end else begin
      if (job_start) begin
        read_active <= 1'b1;
        read_pair   <= '0;
      end else if (pair_load && read_pair != 3'd4) begin
        read_active <= 1'b1;
        read_pair   <= read_pair + 3'd1;
      end else if (issue && pair_done) begin
        read_active <= 1'b0;
      end

      if (issue) begin
        read_bin <= !slot_done;
        if (pair_done)
          read_index <= '0;
        else if (slot_done)
          read_index <= read_index + 5'd1;
      end

      if (high_valid && high_last)
        acc_full <= 1'b1;
      else if (pair_load)
        acc_full <= 1'b0;
    end
  end

  assign pair_ready = acc_full;

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (rst || start)
      st_req <= 1'b0;
    else
      st_req <= issue;
  end

  always_ff @(posedge clk) begin
    st_addr <= {base_slot - read_index, read_bin ? 3'd0 - read_pair : read_pair};
  end

  // REPLY TAGS
  // The tags follow the request through the partition, which answers exactly four
  // cycles after st_req, so a plain delay line keeps them aligned with st_rdata.
  logic [4:0][2:0] tag_line;   // {bin, clear, last}

  always_ff @(posedge clk) begin
    tag_line[0] <= {read_bin, read_index == 5'd0, pair_done};
    tag_line[4:1] <= tag_line[3:0];
  end

  assign reply       = &st_rvalid;
  assign reply_bin   = tag_line[4][2];
  assign reply_last  = tag_line[4][0];

  // ACCUMULATORS
  // Each 38-bit sum is split into parts of 13, 13 and 12 bits. The low part is added as
  // the reply arrives, and each higher part one cycle after the part below it, with its
  // carry. The same bin may be hit in consecutive cycles, which the skew handles because
  // each part only depends on its own last value.
  logic [1:0][3:0][2:0][12:0] acc_low;    // [bin][carrier][cross I, cross Q, power]
  logic [1:0][3:0][2:0][12:0] acc_mid;
  logic [1:0][3:0][2:0][11:0] acc_high;
  logic [3:0][2:0][12:0]      low_next;
  logic [3:0][2:0][12:0]      mid_next;
  logic [3:0][2:0][11:0]      high_next;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      mid_valid  <= 1'b0;
      high_valid <= 1'b0;
    end else begin
      mid_valid  <= reply;
      high_valid <= mid_valid;
    end
  end

  always_ff @(posedge clk) begin
    mid_bin   <= reply_bin;
    mid_last  <= reply_last;
    high_bin  <= mid_bin;
    high_last <= mid_last;
  end

  for (genvar c = 0; c < 4; c++) begin : g_carrier
    for (genvar f = 0; f < 3; f++) begin : g_field
      logic [1:0]  low_use;    // [bin] add to this bin, 0 on the first slot
      logic [1:0]  mid_use;
      logic [1:0]  high_use;
      logic [31:0] term;
      logic [12:0] low_base;
      logic [13:0] low_sum;
      logic        low_carry;
      logic [12:0] term_mid;
      logic [12:0] mid_base;
      logic [13:0] mid_sum;
      logic        mid_carry;
      logic [5:0]  term_high_early;
      logic [5:0]  term_high;
      logic [11:0] high_base;

      // Every adder has its own select registers, decoded from the tag line one stage
      // early. The keep attribute stops synthesis from merging them back into one
      // register with a fanout of several hundred.
      (* keep *) always_ff @(posedge clk) begin
        low_use  <= {tag_line[3][2], !tag_line[3][2]} & {2{!tag_line[3][1]}};
        mid_use  <= low_use;
        high_use <= mid_use;
      end

      assign term     = st_rdata[96*c + 64 - 32*f +: 32];
      assign low_base = (acc_low[1][c][f] & {13{low_use[1]}}) | (acc_low[0][c][f] & {13{low_use[0]}});
      assign low_sum  = {1'b0, low_base} + {1'b0, term[12:0]};

      always_ff @(posedge clk) begin
        low_carry       <= low_sum[13];
        term_mid        <= term[25:13];
        term_high_early <= term[31:26];
        mid_carry       <= mid_sum[13];
        term_high       <= term_high_early;
      end

      assign mid_base = (acc_mid[1][c][f] & {13{mid_use[1]}}) | (acc_mid[0][c][f] & {13{mid_use[0]}});
      assign mid_sum  = {1'b0, mid_base} + {1'b0, term_mid} + 14'(low_carry);

      assign high_base = (acc_high[1][c][f] & {12{high_use[1]}}) | (acc_high[0][c][f] & {12{high_use[0]}});

      assign low_next[c][f]  = low_sum[12:0];
      assign mid_next[c][f]  = mid_sum[12:0];
      assign high_next[c][f] = high_base + {{6{term_high[5]}}, term_high} + 12'(mid_carry);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bin
    logic clk_low;
    logic clk_mid;
    logic clk_high;

    iqt_clkgate u_gate_low (
      .clk     (clk),
      .en      (reply && (reply_bin == 1'(b))),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (clk_low)
    );

    iqt_clkgate u_gate_mid (
      .clk     (clk),
      .en      (mid_valid && (mid_bin == 1'(b))),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (clk_mid)
    );

    iqt_clkgate u_gate_high (
      .clk     (clk),
      .en      (high_valid && (high_bin == 1'(b))),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (clk_high)
    );

    logic [3:0][2:0][12:0] low_stage;
    logic [3:0][2:0][12:0] mid_stage;
    logic [3:0][2:0][11:0] high_stage;

    always_ff @(posedge clk_low) begin
      low_stage <= low_next;
    end

    always_ff @(posedge clk_mid) begin
      mid_stage <= mid_next;
    end

    always_ff @(posedge clk_high) begin
      high_stage <= high_next;
    end

    assign acc_low[b]  = low_stage;
    assign acc_mid[b]  = mid_stage;
    assign acc_high[b] = high_stage;
  end

  // HOLD BUFFER
  logic clk_hold;

  iqt_clkgate u_gate_hold (
    .clk     (clk),
    .en      (pair_load),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (clk_hold)
  );

  for (genvar c = 0; c < 4; c++) begin : g_hold
    always_ff @(posedge clk_hold) begin
      hold_cross_i[c] <= {acc_high[1][c][0], acc_mid[1][c][0], acc_low[1][c][0], acc_high[0][c][0], acc_mid[0][c][0], acc_low[0][c][0]};
      hold_cross_q[c] <= {acc_high[1][c][1], acc_mid[1][c][1], acc_low[1][c][1], acc_high[0][c][1], acc_mid[0][c][1], acc_low[0][c][1]};
      hold_power[c]   <= {acc_high[1][c][2], acc_mid[1][c][2], acc_low[1][c][2], acc_high[0][c][2], acc_mid[0][c][2], acc_low[0][c][2]};
    end
  end

endmodule
