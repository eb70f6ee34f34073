// Carrier partition from samples to window statistics, with its exchange registers.
module iqt_carrier #(
  parameter  int SUBBANDS  = 8,
  localparam int BIN_BITS  = $clog2(SUBBANDS),
  localparam int SLOT_BITS = 8 - BIN_BITS
) (
  // SAMPLES
  input  logic                 in_valid,
  input  logic [11:0]          in_i,
  input  logic [11:0]          in_q,

  // EXCHANGE
  output logic                 xo_valid,
  output logic                 xo_first,
  output logic                 xo_last,
  output logic [15:0]          xo_i,
  output logic [15:0]          xo_q,
  input  logic                 xi_valid,
  input  logic                 xi_first,
  input  logic                 xi_last,
  input  logic [15:0]          xi_i,
  input  logic [15:0]          xi_q,

  // STATISTICS
  input  logic                 st_req,
  input  logic [7:0]           st_addr,
  output logic                 st_gnt,
  output logic                 st_rvalid,
  output logic [95:0]          st_rdata,
  output logic                 win_done,
  output logic [SLOT_BITS-1:0] win_slot,

  // CLOCK, RESET AND CONFIGURATION
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic [7:0]           cfg_win_frames,
  input  logic [3:0]           cfg_shift,
  output logic                 status,

  // TEST
  input  logic                 mbist_start,
  output logic                 mbist_done,
  output logic [1:0]           mbist_fail,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out
);

  // rst_n and start both leave registers in the top, so they are used straight from the
  // pins. The top clears S2 and S3 with the same start, and both sides must empty the
  // exchange in that cycle.
  logic rst;

  assign rst = !rst_n;

  // INPUT REGISTER
  logic        adv;
  logic [11:0] sample_i;
  logic [11:0] sample_q;

  always_ff @(posedge clk_core) begin
    if (rst)
      adv <= 1'b0;
    else
      adv <= in_valid;
  end

  always_ff @(posedge clk_core) begin
    sample_i <= in_i;
    sample_q <= in_q;
  end

  // FFT AND REORDER
  logic                fft_valid;
  logic [BIN_BITS-1:0] fft_pos;
  logic [15:0]         fft_i;
  logic [15:0]         fft_q;
  logic                read_valid;
  logic [BIN_BITS-1:0] read_k;
  logic [15:0]         read_own_i;
  logic [15:0]         read_own_q;
  logic [15:0]         read_sent_i;
  logic [15:0]         read_sent_q;

  carrier_fft #(
    .SUBBANDS (SUBBANDS)
  ) u_fft (
    .clk       (clk_core),
    .rst       (rst),
    .clear     (start),
    .scan_en   (scan_en),
    .adv       (adv),
    .in_i      (sample_i),
    .in_q      (sample_q),
    .out_valid (fft_valid),
    .out_pos   (fft_pos),
    .out_i     (fft_i),
    .out_q     (fft_q)
  );

  carrier_reorder #(
    .SUBBANDS (SUBBANDS)
  ) u_reorder (
    .clk      (clk_core),
    .rst      (rst),
    .clear    (start),
    .scan_en  (scan_en),
    .adv      (adv),
    .in_valid (fft_valid),
    .in_pos   (fft_pos),
    .in_i     (fft_i),
    .in_q     (fft_q),
    .rd_valid (read_valid),
    .rd_k     (read_k),
    .own_i    (read_own_i),
    .own_q    (read_own_q),
    .sent_i   (read_sent_i),
    .sent_q   (read_sent_q)
  );

  // CONTROL
  logic                 read_first;
  logic                 read_last;
  logic                 read_window_first;
  logic [SLOT_BITS-1:0] close_slot;
  logic                 align_err;

  typedef struct packed {
    logic                last;
    logic                window_first;
    logic [BIN_BITS-1:0] k;
    logic [15:0]         i;
    logic [15:0]         q;
  } own_word_t;

  logic      s5_own_valid;
  own_word_t s5_own;
  logic      s5_received_valid;
  logic      s5_received_first;
  logic      s5_received_last;
  logic [15:0] s5_received_i;
  logic [15:0] s5_received_q;

  carrier_ctrl #(
    .SUBBANDS (SUBBANDS)
  ) u_ctrl (
    .clk               (clk_core),
    .rst               (rst),
    .start             (start),
    .cfg_win_frames    (cfg_win_frames),
    .read_valid        (read_valid),
    .read_k            (read_k),
    .read_first        (read_first),
    .read_last         (read_last),
    .read_window_first (read_window_first),
    .close_slot        (close_slot),
    .own_valid         (s5_own_valid),
    .own_first         (s5_own.k == '0),
    .own_last          (s5_own.last),
    .received_valid    (s5_received_valid),
    .received_first    (s5_received_first),
    .received_last     (s5_received_last),
    .align_err         (align_err)
  );

  assign status = align_err;

  // S1: SENT STREAM
  always_ff @(posedge clk_core) begin
    if (rst || start)
      xo_valid <= 1'b0;
    else
      xo_valid <= read_valid;
  end

  always_ff @(posedge clk_core) begin
    xo_first <= read_first;
    xo_last  <= read_last;
    xo_i     <= read_sent_i;
    xo_q     <= read_sent_q;
  end

  // OWN-STREAM DELAY
  // Four registers here and S5 match S1 to S5 on the received side.
  localparam int OWN_DELAY = 4;

  logic [OWN_DELAY-1:0] delay_valid;
  own_word_t            delay_word [OWN_DELAY];

  always_ff @(posedge clk_core) begin
    if (rst || start)
      delay_valid <= '0;
    else
      delay_valid <= {delay_valid[OWN_DELAY-2:0], read_valid};
  end

  always_ff @(posedge clk_core) begin
    delay_word[0] <= {read_last, read_window_first, read_k, read_own_i, read_own_q};
    for (int stage = 1; stage < OWN_DELAY; stage++)
      delay_word[stage] <= delay_word[stage - 1];
  end

  // S4: RECEIVED STREAM
  logic        s4_valid;
  logic        s4_first;
  logic        s4_last;
  logic [15:0] s4_i;
  logic [15:0] s4_q;

  always_ff @(posedge clk_core) begin
    if (rst || start)
      s4_valid <= 1'b0;
    else
      s4_valid <= xi_valid;
  end

  always_ff @(posedge clk_core) begin
    s4_first <= xi_first;
    s4_last  <= xi_last;
    s4_i     <= xi_i;
    s4_q     <= xi_q;
  end

  // S5: MULTIPLIER OPERANDS
  always_ff @(posedge clk_core) begin
    if (rst || start) begin
      s5_own_valid      <= 1'b0;
      s5_received_valid <= 1'b0;
    end else begin
      s5_own_valid      <= delay_valid[OWN_DELAY-1];
      s5_received_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    s5_own            <= delay_word[OWN_DELAY-1];
    s5_received_first <= s4_first;
    s5_received_last  <= s4_last;
    s5_received_i     <= s4_i;
    s5_received_q     <= s4_q;
  end

  // A bin at the read port in cycle t is in S5 in t + 5 unless a start or reset came in
  // between. The received side is held by the marker check at S5.
  own_stream_origin: assert property (@(posedge clk_core) disable iff (rst)
    !s5_own_valid
    || ($past(read_valid, 5)
        && s5_own.k == $past(read_k, 5)
        && s5_own.last == $past(read_last, 5)
        && s5_own.i == $past(read_own_i, 5)
        && s5_own.q == $past(read_own_q, 5)));

  own_stream_depth: assert property (@(posedge clk_core) disable iff (rst)
    !$past(read_valid, 5)
    || s5_own_valid
    || $past(rst || start, 1)
    || $past(rst || start, 2)
    || $past(rst || start, 3)
    || $past(rst || start, 4)
    || $past(rst || start, 5));

  // CROSS-CORRELATOR
  logic                close_ahead_valid;
  logic                close_ahead_last;
  logic                term_valid;
  logic                term_last;
  logic                term_window_first;
  logic [BIN_BITS-1:0] term_k;
  logic signed [31:0]  term_cross_i;
  logic signed [31:0]  term_cross_q;
  logic signed [31:0]  term_power;

  carrier_xcorr #(
    .SUBBANDS (SUBBANDS)
  ) u_xcorr (
    .clk              (clk_core),
    .rst              (rst),
    .start            (start),
    .in_valid         (s5_own_valid),
    .in_last          (s5_own.last),
    .in_window_first  (s5_own.window_first),
    .in_k             (s5_own.k),
    .own_i            (s5_own.i),
    .own_q            (s5_own.q),
    .received_i       (s5_received_i),
    .received_q       (s5_received_q),
    .ahead_valid      (close_ahead_valid),
    .ahead_last       (close_ahead_last),
    .out_valid        (term_valid),
    .out_last         (term_last),
    .out_window_first (term_window_first),
    .out_k            (term_k),
    .cross_i          (term_cross_i),
    .cross_q          (term_cross_q),
    .power            (term_power)
  );

  // ACCUMULATOR
  logic                write_en;
  logic [BIN_BITS-1:0] write_k;
  logic signed [31:0]  write_cross_i;
  logic signed [31:0]  write_cross_q;
  logic signed [31:0]  write_power;

  carrier_accum #(
    .SUBBANDS (SUBBANDS)
  ) u_accum (
    .clk             (clk_core),
    .rst             (rst),
    .start           (start),
    .scan_en         (scan_en),
    .cfg_shift       (cfg_shift),
    .in_valid        (term_valid),
    .in_last         (term_last),
    .in_window_first (term_window_first),
    .in_k            (term_k),
    .cross_i         (term_cross_i),
    .cross_q         (term_cross_q),
    .power           (term_power),
    .write_en        (write_en),
    .write_k         (write_k),
    .write_cross_i   (write_cross_i),
    .write_cross_q   (write_cross_q),
    .write_power     (write_power)
  );

  // STATISTICS AND MBIST
  logic        bist_sel;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic [63:0] bist_wdata_cross;
  logic [31:0] bist_wdata_power;
  logic [63:0] cross_rdata;
  logic [31:0] power_rdata;

  carrier_stats #(
    .SUBBANDS (SUBBANDS)
  ) u_stats (
    .clk              (clk_core),
    .rst              (rst),
    .start            (start),
    .write_ahead      (close_ahead_valid & close_ahead_last),
    .write_en         (write_en),
    .write_addr       ({close_slot, write_k}),
    .write_cross      ({write_cross_i, write_cross_q}),
    .write_power      (write_power),
    .win_done         (win_done),
    .win_slot         (win_slot),
    .st_req           (st_req),
    .st_addr          (st_addr),
    .st_gnt           (st_gnt),
    .st_rvalid        (st_rvalid),
    .st_rdata         (st_rdata),
    .bist_sel         (bist_sel),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_wdata_cross (bist_wdata_cross),
    .bist_wdata_power (bist_wdata_power),
    .cross_rdata      (cross_rdata),
    .power_rdata      (power_rdata)
  );

  carrier_mbist #(
    .WIDTH_A (64),
    .WIDTH_B (32)
  ) u_mbist (
    .clk     (clk_core),
    .rst     (rst),
    .run     (mbist_start),
    .done    (mbist_done),
    .fail    (mbist_fail),
    .sel     (bist_sel),
    .ce      (bist_ce),
    .we      (bist_we),
    .addr    (bist_addr),
    .wdata_a (bist_wdata_cross),
    .wdata_b (bist_wdata_power),
    .rdata_a (cross_rdata),
    .rdata_b (power_rdata)
  );

  // SCAN
  // Chains are stitched after synthesis. test_mode acts only on the reset synchronizers
  // in the top and is not read here.
  assign scan_out = '0;

endmodule
