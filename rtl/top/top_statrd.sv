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
  logic       reply_clear;
  logic       reply_last;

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

      if (reply && reply_last)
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
  assign reply_clear = tag_line[4][1];
  assign reply_last  = tag_line[4][0];

  // ACCUMULATORS
  logic [3:0][2:0][37:0] acc_bin0;   // [carrier][cross I, cross Q, power]
  logic [3:0][2:0][37:0] acc_bin1;
  logic [3:0][2:0][37:0] acc_sum;
  logic                  clk_bin0;
  logic                  clk_bin1;

  for (genvar c = 0; c < 4; c++) begin : g_carrier
    for (genvar f = 0; f < 3; f++) begin : g_field
      logic [31:0] term;
      logic [37:0] base;

      assign term = st_rdata[96*c + 64 - 32*f +: 32];
      assign base = reply_clear ? 38'd0 : (reply_bin ? acc_bin1[c][f] : acc_bin0[c][f]);
      assign acc_sum[c][f] = base + {{6{term[31]}}, term};
    end
  end

  iqt_clkgate u_gate_bin0 (
    .clk     (clk),
    .en      (reply && !reply_bin),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (clk_bin0)
  );

  iqt_clkgate u_gate_bin1 (
    .clk     (clk),
    .en      (reply && reply_bin),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (clk_bin1)
  );

  always_ff @(posedge clk_bin0) begin
    acc_bin0 <= acc_sum;
  end

  always_ff @(posedge clk_bin1) begin
    acc_bin1 <= acc_sum;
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
      hold_cross_i[c] <= {acc_bin1[c][0], acc_bin0[c][0]};
      hold_cross_q[c] <= {acc_bin1[c][1], acc_bin0[c][1]};
      hold_power[c]   <= {acc_bin1[c][2], acc_bin0[c][2]};
    end
  end

endmodule
