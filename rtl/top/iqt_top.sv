// Top level of Whakatane-IQT: four carrier partitions, the exchange crossbar, the job engine and the control units.
module iqt_top (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  // carriers
  input  logic         car0_valid,
  input  logic [11:0]  car0_i,
  input  logic [11:0]  car0_q,
  input  logic         car1_valid,
  input  logic [11:0]  car1_i,
  input  logic [11:0]  car1_q,
  input  logic         car2_valid,
  input  logic [11:0]  car2_i,
  input  logic [11:0]  car2_q,
  input  logic         car3_valid,
  input  logic [11:0]  car3_i,
  input  logic [11:0]  car3_q,

  // corrector link
  output logic [127:0] cor_taps,
  output logic         cor_valid,
  output logic         cor_bank,
  input  logic         cor_ready,
  input  logic         cor_live_bank,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  // TAP
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  logic         rst_core;
  logic         rst_cfg;

  logic [3:0]   car_valid;
  logic [11:0]  car_i [4];
  logic [11:0]  car_q [4];
  logic [3:0]   in_valid;
  logic [11:0]  in_i [4];
  logic [11:0]  in_q [4];

  logic [3:0]   part_rst_n;
  logic [3:0]   part_start;
  logic [7:0]   part_window [4];
  logic [3:0]   part_shift [4];
  logic [3:0]   part_mbist;

  logic [3:0]   xo_valid;
  logic [3:0]   xo_first;
  logic [3:0]   xo_last;
  logic [63:0]  xo_i;
  logic [63:0]  xo_q;
  logic [3:0]   xi_valid;
  logic [3:0]   xi_first;
  logic [3:0]   xi_last;
  logic [63:0]  xi_i;
  logic [63:0]  xi_q;

  logic         st_req;
  logic [7:0]   st_addr;
  logic [3:0]   part_st_gnt;
  logic [3:0]   part_st_rvalid;
  logic [383:0] part_st_rdata;
  logic         part_win_done;
  logic [4:0]   part_win_slot;
  logic [3:0]   part_status;
  logic [3:0]   part_mbist_done;
  logic [7:0]   part_mbist_fail;
  logic [3:0]   st_gnt;
  logic [3:0]   st_rvalid;
  logic [383:0] st_rdata;
  logic         win_done;
  logic [4:0]   win_slot;
  logic [3:0]   align_err;

  logic [3:0]   scan_chain [3];
  logic [3:0]   scan_chain_last;

  logic         cfg_enable;
  logic [7:0]   cfg_map;
  logic [7:0]   cfg_window;
  logic [3:0]   cfg_shift;
  logic [4:0]   cfg_hist;
  logic [31:0]  cfg_edge;
  logic         core_enable;
  logic         core_start;
  logic [7:0]   core_map;
  logic [7:0]   core_window;
  logic [3:0]   core_shift;
  logic [4:0]   core_hist;
  logic [31:0]  core_edge;
  logic         core_busy;

  logic         count_clear;
  logic         count_job;
  logic         count_update;
  logic         count_fail;
  logic         set_pair_err;
  logic         set_edge_err;
  logic         set_zero_den;
  logic [3:0]   set_align_err;

  logic         job_busy;
  logic         job_done;
  logic         job_pass;
  logic         job_pair_err;
  logic         job_edge_err;
  logic         job_zero_den;
  logic         upd_valid;
  logic [127:0] upd_taps;
  logic         link_busy;
  logic         link_transfer;

  logic         win_request;
  logic         win_sel;
  logic         win_we;
  logic [7:0]   win_addr;
  logic [63:0]  win_wdata;
  logic         win_upper;
  logic         win_bridge_done;
  logic         win_hold;
  logic [31:0]  win_data;
  logic         win_req;
  logic         win_ack;
  logic [63:0]  win_rdata;

  logic         bas_ce;
  logic         bas_we;
  logic [7:0]   bas_addr;
  logic [63:0]  bas_wdata;
  logic [63:0]  bas_rdata;
  logic         his_ce;
  logic         his_we;
  logic [7:0]   his_addr;
  logic [63:0]  his_wdata;
  logic [63:0]  his_rdata;

  logic         core_reset;
  logic         tap_request;
  logic         tap_abort;
  logic         tap_ack;
  logic [9:0]   tap_fail;
  logic [2:0]   tap_state;
  logic         mbist_request;
  logic         mbist_grant;
  logic         mbist_refused;
  logic         mbist_running;
  logic         mbist_done;
  logic [9:0]   mbist_fail;
  logic         mbist_run;
  logic         bist_sel;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [63:0]  bist_basis_wdata;
  logic [63:0]  bist_history_wdata;

  // RESETS
  iqt_rstsync u_rstsync_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  iqt_rstsync u_rstsync_cfg (
    .clk       (clk_cfg),
    .rst_n_in  (rst_cfg_n),
    .test_mode (test_mode),
    .rst       (rst_cfg)
  );

  // CARRIER INPUT REGISTERS
  assign car_valid = {car3_valid, car2_valid, car1_valid, car0_valid};
  assign car_i[0]  = car0_i;
  assign car_i[1]  = car1_i;
  assign car_i[2]  = car2_i;
  assign car_i[3]  = car3_i;
  assign car_q[0]  = car0_q;
  assign car_q[1]  = car1_q;
  assign car_q[2]  = car2_q;
  assign car_q[3]  = car3_q;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      in_valid <= 4'd0;
    else
      in_valid <= car_valid;
  end

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 4; c++) begin
      in_i[c] <= car_i[c];
      in_q[c] <= car_q[c];
    end
  end

  // PARTITION CONTROL REGISTERS
  // These registers are clocked at the partition insertion delay.
  always_ff @(posedge clk_core) begin
    part_rst_n <= {4{~rst_core}};
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      part_start <= 4'd0;
      part_mbist <= 4'd0;
    end else begin
      part_start <= {4{core_start}};
      part_mbist <= {4{mbist_run}};
    end
  end

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 4; c++) begin
      part_window[c] <= core_window;
      part_shift[c]  <= core_shift;
    end
  end

  // PARTITION OUTPUT REGISTERS
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      st_gnt    <= 4'd0;
      st_rvalid <= 4'd0;
      align_err <= 4'd0;
    end else begin
      st_gnt    <= part_st_gnt;
      st_rvalid <= part_st_rvalid;
      align_err <= part_status;
    end
  end

  // A window that closes in the cycle of start belongs to the old run and is dropped.
  always_ff @(posedge clk_core) begin
    if (rst_core || part_start[0])
      win_done <= 1'b0;
    else
      win_done <= part_win_done;
  end

  always_ff @(posedge clk_core) begin
    st_rdata <= part_st_rdata;
    win_slot <= part_win_slot;
  end

  // PARTITIONS
  iqt_carrier u_carrier0 (
    .clk_core       (clk_core),
    .rst_n          (part_rst_n[0]),
    .start          (part_start[0]),
    .cfg_win_frames (part_window[0]),
    .cfg_shift      (part_shift[0]),
    .in_valid       (in_valid[0]),
    .in_i           (in_i[0]),
    .in_q           (in_q[0]),
    .xo_valid       (xo_valid[0]),
    .xo_first       (xo_first[0]),
    .xo_last        (xo_last[0]),
    .xo_i           (xo_i[16*0 +: 16]),
    .xo_q           (xo_q[16*0 +: 16]),
    .xi_valid       (xi_valid[0]),
    .xi_first       (xi_first[0]),
    .xi_last        (xi_last[0]),
    .xi_i           (xi_i[16*0 +: 16]),
    .xi_q           (xi_q[16*0 +: 16]),
    .st_req         (st_req),
    .st_addr        (st_addr),
    .st_gnt         (part_st_gnt[0]),
    .st_rvalid      (part_st_rvalid[0]),
    .st_rdata       (part_st_rdata[96*0 +: 96]),
    .win_done       (part_win_done),
    .win_slot       (part_win_slot),
    .status         (part_status[0]),
    .mbist_start    (part_mbist[0]),
    .mbist_done     (part_mbist_done[0]),
    .mbist_fail     (part_mbist_fail[2*0 +: 2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_chain[0])
  );

  iqt_carrier u_carrier1 (
    .clk_core       (clk_core),
    .rst_n          (part_rst_n[1]),
    .start          (part_start[1]),
    .cfg_win_frames (part_window[1]),
    .cfg_shift      (part_shift[1]),
    .in_valid       (in_valid[1]),
    .in_i           (in_i[1]),
    .in_q           (in_q[1]),
    .xo_valid       (xo_valid[1]),
    .xo_first       (xo_first[1]),
    .xo_last        (xo_last[1]),
    .xo_i           (xo_i[16*1 +: 16]),
    .xo_q           (xo_q[16*1 +: 16]),
    .xi_valid       (xi_valid[1]),
    .xi_first       (xi_first[1]),
    .xi_last        (xi_last[1]),
    .xi_i           (xi_i[16*1 +: 16]),
    .xi_q           (xi_q[16*1 +: 16]),
    .st_req         (st_req),
    .st_addr        (st_addr),
    .st_gnt         (part_st_gnt[1]),
    .st_rvalid      (part_st_rvalid[1]),
    .st_rdata       (part_st_rdata[96*1 +: 96]),
    .win_done       (),
    .win_slot       (),
    .status         (part_status[1]),
    .mbist_start    (part_mbist[1]),
    .mbist_done     (part_mbist_done[1]),
    .mbist_fail     (part_mbist_fail[2*1 +: 2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1])
  );

  iqt_carrier u_carrier2 (
    .clk_core       (clk_core),
    .rst_n          (part_rst_n[2]),
    .start          (part_start[2]),
    .cfg_win_frames (part_window[2]),
    .cfg_shift      (part_shift[2]),
    .in_valid       (in_valid[2]),
    .in_i           (in_i[2]),
    .in_q           (in_q[2]),
    .xo_valid       (xo_valid[2]),
    .xo_first       (xo_first[2]),
    .xo_last        (xo_last[2]),
    .xo_i           (xo_i[16*2 +: 16]),
    .xo_q           (xo_q[16*2 +: 16]),
    .xi_valid       (xi_valid[2]),
    .xi_first       (xi_first[2]),
    .xi_last        (xi_last[2]),
    .xi_i           (xi_i[16*2 +: 16]),
    .xi_q           (xi_q[16*2 +: 16]),
    .st_req         (st_req),
    .st_addr        (st_addr),
    .st_gnt         (part_st_gnt[2]),
    .st_rvalid      (part_st_rvalid[2]),
    .st_rdata       (part_st_rdata[96*2 +: 96]),
    .win_done       (),
    .win_slot       (),
    .status         (part_status[2]),
    .mbist_start    (part_mbist[2]),
    .mbist_done     (part_mbist_done[2]),
    .mbist_fail     (part_mbist_fail[2*2 +: 2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2])
  );

  iqt_carrier u_carrier3 (
    .clk_core       (clk_core),
    .rst_n          (part_rst_n[3]),
    .start          (part_start[3]),
    .cfg_win_frames (part_window[3]),
    .cfg_shift      (part_shift[3]),
    .in_valid       (in_valid[3]),
    .in_i           (in_i[3]),
    .in_q           (in_q[3]),
    .xo_valid       (xo_valid[3]),
    .xo_first       (xo_first[3]),
    .xo_last        (xo_last[3]),
    .xo_i           (xo_i[16*3 +: 16]),
    .xo_q           (xo_q[16*3 +: 16]),
    .xi_valid       (xi_valid[3]),
    .xi_first       (xi_first[3]),
    .xi_last        (xi_last[3]),
    .xi_i           (xi_i[16*3 +: 16]),
    .xi_q           (xi_q[16*3 +: 16]),
    .st_req         (st_req),
    .st_addr        (st_addr),
    .st_gnt         (part_st_gnt[3]),
    .st_rvalid      (part_st_rvalid[3]),
    .st_rdata       (part_st_rdata[96*3 +: 96]),
    .win_done       (),
    .win_slot       (),
    .status         (part_status[3]),
    .mbist_start    (part_mbist[3]),
    .mbist_done     (part_mbist_done[3]),
    .mbist_fail     (part_mbist_fail[2*3 +: 2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain_last)
  );

  assign scan_out = {1'b0, scan_chain_last};

  // CROSSBAR
  top_xbar u_xbar (
    .clk      (clk_core),
    .rst      (rst_core),
    .start    (part_start[0]),
    .map      (core_map),
    .xo_valid (xo_valid),
    .xo_first (xo_first),
    .xo_last  (xo_last),
    .xo_i     (xo_i),
    .xo_q     (xo_q),
    .xi_valid (xi_valid),
    .xi_first (xi_first),
    .xi_last  (xi_last),
    .xi_i     (xi_i),
    .xi_q     (xi_q)
  );

  // JOB ENGINE
  top_engine u_engine (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .start        (part_start[0]),
    .enable       (core_enable),
    .cfg_map      (core_map),
    .cfg_hist     (core_hist),
    .cfg_edge     (core_edge),
    .win_done     (win_done),
    .win_slot     (win_slot),
    .st_gnt       (st_gnt),
    .st_rvalid    (st_rvalid),
    .st_rdata     (st_rdata),
    .st_req       (st_req),
    .st_addr      (st_addr),
    .job_busy     (job_busy),
    .job_done     (job_done),
    .job_pass     (job_pass),
    .job_pair_err (job_pair_err),
    .job_edge_err (job_edge_err),
    .job_zero_den (job_zero_den),
    .upd_valid    (upd_valid),
    .upd_taps     (upd_taps),
    .bas_ce       (bas_ce),
    .bas_we       (bas_we),
    .bas_addr     (bas_addr),
    .bas_wdata    (bas_wdata),
    .bas_rdata    (bas_rdata),
    .his_ce       (his_ce),
    .his_we       (his_we),
    .his_addr     (his_addr),
    .his_wdata    (his_wdata),
    .his_rdata    (his_rdata),
    .win_req      (win_req),
    .win_sel      (win_sel),
    .win_we       (win_we),
    .win_addr     (win_addr),
    .win_wdata    (win_wdata),
    .win_ack      (win_ack),
    .win_rdata    (win_rdata)
  );

  // TOP SRAMS
  iqt_sram256x64 u_basis (
    .clk        (clk_core),
    .ce         (bas_ce),
    .we         (bas_we),
    .addr       (bas_addr),
    .wdata      (bas_wdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_basis_wdata),
    .rdata      (bas_rdata)
  );

  iqt_sram256x64 u_history (
    .clk        (clk_core),
    .ce         (his_ce),
    .we         (his_we),
    .addr       (his_addr),
    .wdata      (his_wdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_history_wdata),
    .rdata      (his_rdata)
  );

  // CONFIGURATION
  top_axi u_axi (
    .clk               (clk_cfg),
    .rst               (rst_cfg),
    .scan_en           (scan_en),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .irq               (irq),
    .enable            (cfg_enable),
    .map               (cfg_map),
    .window            (cfg_window),
    .shift             (cfg_shift),
    .hist              (cfg_hist),
    .edge_limit        (cfg_edge),
    .core_rst          (rst_core),
    .core_reset        (core_reset),
    .busy              (core_busy),
    .count_clear       (count_clear),
    .count_job         (count_job),
    .count_update      (count_update),
    .count_fail        (count_fail),
    .set_pair_err      (set_pair_err),
    .set_edge_err      (set_edge_err),
    .set_zero_den      (set_zero_den),
    .set_align_err     (set_align_err),
    .win_request       (win_request),
    .win_sel           (win_sel),
    .win_we            (win_we),
    .win_addr          (win_addr),
    .win_wdata         (win_wdata),
    .win_upper         (win_upper),
    .win_done          (win_bridge_done),
    .win_hold          (win_hold),
    .win_data          (win_data),
    .mbist_request     (mbist_request),
    .mbist_grant       (mbist_grant),
    .mbist_refused     (mbist_refused),
    .mbist_running     (mbist_running),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail)
  );

  top_coreif u_coreif (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .cfg_enable    (cfg_enable),
    .cfg_map       (cfg_map),
    .cfg_window    (cfg_window),
    .cfg_shift     (cfg_shift),
    .cfg_hist      (cfg_hist),
    .cfg_edge      (cfg_edge),
    .enable        (core_enable),
    .start         (core_start),
    .map           (core_map),
    .window        (core_window),
    .shift         (core_shift),
    .hist          (core_hist),
    .edge_limit    (core_edge),
    .busy          (core_busy),
    .job_busy      (job_busy),
    .job_done      (job_done),
    .job_pass      (job_pass),
    .job_pair_err  (job_pair_err),
    .job_edge_err  (job_edge_err),
    .job_zero_den  (job_zero_den),
    .link_busy     (link_busy),
    .link_transfer (link_transfer),
    .align_err     (align_err),
    .count_clear   (count_clear),
    .count_job     (count_job),
    .count_update  (count_update),
    .count_fail    (count_fail),
    .set_pair_err  (set_pair_err),
    .set_edge_err  (set_edge_err),
    .set_zero_den  (set_zero_den),
    .set_align_err (set_align_err),
    .win_request   (win_request),
    .win_upper     (win_upper),
    .win_done      (win_bridge_done),
    .win_hold      (win_hold),
    .win_data      (win_data),
    .win_req       (win_req),
    .win_ack       (win_ack),
    .win_rdata     (win_rdata)
  );

  // CORRECTOR LINK
  top_corlink u_corlink (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .update_valid  (upd_valid),
    .update_taps   (upd_taps),
    .cor_taps      (cor_taps),
    .cor_valid     (cor_valid),
    .cor_bank      (cor_bank),
    .cor_ready     (cor_ready),
    .cor_live_bank (cor_live_bank),
    .busy          (link_busy),
    .transfer      (link_transfer)
  );

  // TAP AND MBIST
  top_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .mbist_fail    (tap_fail),
    .mbist_state   (tap_state),
    .mbist_request (tap_request),
    .mbist_ack     (tap_ack),
    .mbist_abort   (tap_abort)
  );

  top_mbist u_mbist (
    .tck           (tck),
    .tap_request   (tap_request),
    .tap_abort     (tap_abort),
    .tap_ack       (tap_ack),
    .tap_fail      (tap_fail),
    .tap_state     (tap_state),
    .clk_cfg       (clk_cfg),
    .rst_cfg       (rst_cfg),
    .core_reset    (core_reset),
    .request       (mbist_request),
    .grant         (mbist_grant),
    .refused       (mbist_refused),
    .running       (mbist_running),
    .done          (mbist_done),
    .fail          (mbist_fail),
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .run           (mbist_run),
    .carrier_done  (part_mbist_done),
    .carrier_fail  (part_mbist_fail),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .basis_wdata   (bist_basis_wdata),
    .history_wdata (bist_history_wdata),
    .basis_rdata   (bas_rdata),
    .history_rdata (his_rdata)
  );

endmodule
