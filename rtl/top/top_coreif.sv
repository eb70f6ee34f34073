// Core side of the configuration: start, configuration copy, busy, events and the SRAM window bridge.
module top_coreif (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // configuration registers (clk_cfg)
  input  logic        cfg_enable,
  input  logic [7:0]  cfg_map,
  input  logic [7:0]  cfg_window,
  input  logic [3:0]  cfg_shift,
  input  logic [4:0]  cfg_hist,
  input  logic [31:0] cfg_edge,

  // core copy
  output logic        enable,
  output logic        start,
  output logic [7:0]  map,
  output logic [7:0]  window,
  output logic [3:0]  shift,
  output logic [4:0]  hist,
  output logic [31:0] edge_limit,
  output logic        busy,

  // job and link state
  input  logic        job_busy,
  input  logic        job_done,
  input  logic        job_pass,
  input  logic        job_pair_err,
  input  logic        job_edge_err,
  input  logic        job_zero_den,
  input  logic        link_busy,
  input  logic        link_transfer,
  input  logic [3:0]  align_err,

  // events towards clk_cfg, each high for exactly two clk_core cycles
  output logic        count_clear,
  output logic        count_job,
  output logic        count_update,
  output logic        count_fail,
  output logic        set_pair_err,
  output logic        set_edge_err,
  output logic        set_zero_den,
  output logic [3:0]  set_align_err,

  // SRAM window bridge
  input  logic        win_request,      // clk_cfg level, held until win_done
  input  logic        win_upper,
  output logic        win_done,         // level until win_request falls
  output logic        win_hold,         // bridge not free for a new request
  output logic [31:0] win_data,
  output logic        win_req,          // to the engine
  input  logic        win_ack,
  input  logic [63:0] win_rdata
);

  logic        enable_last;
  logic        start_next;
  logic        copy_clk;
  logic        busy_clear;
  logic [3:0]  align_last;
  logic [10:0] event_pulse;
  logic [10:0] event_last;
  logic [10:0] event_stretch;
  logic        request_seen;
  logic        outstanding;
  logic        data_clk;

  // START
  always_ff @(posedge clk) begin
    if (rst) begin
      enable      <= 1'b0;
      enable_last <= 1'b0;
      start       <= 1'b0;
    end else begin
      enable      <= cfg_enable;
      enable_last <= enable;
      start       <= start_next;
    end
  end

  // Reset clears enable here, so a release of rst_core_n with CTRL.enable at 1
  // is seen as a rising edge and starts a run.
  assign start_next = enable & ~enable_last;

  // CONFIGURATION COPY
  iqt_clkgate u_copy_gate (
    .clk     (clk),
    .en      (start_next),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    map        <= cfg_map;
    window     <= cfg_window;
    shift      <= cfg_shift;
    hist       <= cfg_hist;
    edge_limit <= cfg_edge;
  end

  // BUSY
  // The clear waits for enable to be low for two cycles, which covers a job that
  // the engine decides to start in the last cycle of enable.
  assign busy_clear = ~enable & ~enable_last & ~job_busy & ~job_done & ~link_busy;

  always_ff @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else if (start_next)
      busy <= 1'b1;
    else if (busy_clear)
      busy <= 1'b0;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst)
      align_last <= 4'd0;
    else
      align_last <= align_err;
  end

  assign event_pulse[0]    = start;
  assign event_pulse[1]    = job_done;
  assign event_pulse[2]    = link_transfer;
  assign event_pulse[3]    = job_done & ~job_pass;
  assign event_pulse[4]    = job_done & job_pair_err;
  assign event_pulse[5]    = job_done & job_edge_err;
  assign event_pulse[6]    = job_done & job_zero_den;
  assign event_pulse[10:7] = align_err & ~align_last;

  // clk_cfg samples every second clk_core edge, so each pulse is stretched to two
  // cycles and is seen there exactly once. Pulses of one event must therefore be
  // at least two cycles apart, which jobs and transfers are by far.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_last    <= 11'd0;
      event_stretch <= 11'd0;
    end else begin
      event_last    <= event_pulse;
      event_stretch <= event_pulse | event_last;
    end
  end

  assign count_clear   = event_stretch[0];
  assign count_job     = event_stretch[1];
  assign count_update  = event_stretch[2];
  assign count_fail    = event_stretch[3];
  assign set_pair_err  = event_stretch[4];
  assign set_edge_err  = event_stretch[5];
  assign set_zero_den  = event_stretch[6];
  assign set_align_err = event_stretch[10:7];

  // WINDOW BRIDGE
  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= 1'b0;
      win_req      <= 1'b0;
      outstanding  <= 1'b0;
      win_done     <= 1'b0;
    end else begin
      request_seen <= win_request;
      win_req      <= request_seen & ~outstanding & ~win_done;
      outstanding  <= (request_seen & ~outstanding & ~win_done) | (outstanding & ~win_ack);
      win_done     <= (win_ack | win_done) & request_seen;
    end
  end

  assign win_hold = outstanding | win_done;

  iqt_clkgate u_data_gate (
    .clk     (clk),
    .en      (win_ack),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    win_data <= win_upper ? win_rdata[63:32] : win_rdata[31:0];
  end

  // EVENT SPACING
  assert property (@(posedge clk) disable iff (rst) (event_pulse & event_last) == 11'd0);

endmodule
