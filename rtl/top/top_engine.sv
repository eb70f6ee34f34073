// Job engine of the top: statistics read, solver, projection and SRAM ports.
module top_engine #(
  parameter int SUBBANDS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic         enable,
  input  logic [7:0]   cfg_map,
  input  logic [4:0]   cfg_hist,
  input  logic [31:0]  cfg_edge,
  input  logic         win_done,
  input  logic [4:0]   win_slot,
  input  logic [3:0]   st_gnt,
  input  logic [3:0]   st_rvalid,
  input  logic [383:0] st_rdata,
  output logic         st_req,
  output logic [7:0]   st_addr,
  output logic         job_busy,
  output logic         job_done,
  output logic         job_pass,
  output logic         job_pair_err,
  output logic         job_edge_err,
  output logic         job_zero_den,
  output logic         upd_valid,
  output logic [127:0] upd_taps,
  output logic         bas_ce,
  output logic         bas_we,
  output logic [7:0]   bas_addr,
  output logic [63:0]  bas_wdata,
  input  logic [63:0]  bas_rdata,
  output logic         his_ce,
  output logic         his_we,
  output logic [7:0]   his_addr,
  output logic [63:0]  his_wdata,
  input  logic [63:0]  his_rdata,
  input  logic         win_req,
  input  logic         win_sel,
  input  logic         win_we,
  input  logic [7:0]   win_addr,
  input  logic [63:0]  win_wdata,
  output logic         win_ack,
  output logic [63:0]  win_rdata
);

  // The point map and the read order are written for 8 subbands only.
  if (SUBBANDS != 8) begin : g_subbands_check
    $error("top_engine supports SUBBANDS = 8 only");
  end

  logic                  job_start;
  logic                  pair_ready;
  logic                  pair_load;
  logic [3:0][1:0][37:0] hold_cross_i;
  logic [3:0][1:0][37:0] hold_cross_q;
  logic [3:0][1:0][37:0] hold_power;
  logic                  eng_his_req;
  logic [7:0]            eng_his_addr;
  logic [63:0]           eng_his_data;
  logic                  w_valid;
  logic                  w_is_q;
  logic [31:0]           w_value;
  logic [5:0]            w_point;
  logic                  flag_pair_err;
  logic                  flag_edge_err;
  logic                  flag_zero_den;
  logic                  eng_bas_req;
  logic [7:0]            eng_bas_addr;

  top_statrd u_statrd (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (start),
    .enable       (enable),
    .cfg_hist     (cfg_hist),
    .win_done     (win_done),
    .win_slot     (win_slot),
    .st_gnt       (st_gnt),
    .st_rvalid    (st_rvalid),
    .st_rdata     (st_rdata),
    .st_req       (st_req),
    .st_addr      (st_addr),
    .job_done     (job_done),
    .job_busy     (job_busy),
    .job_start    (job_start),
    .pair_ready   (pair_ready),
    .pair_load    (pair_load),
    .hold_cross_i (hold_cross_i),
    .hold_cross_q (hold_cross_q),
    .hold_power   (hold_power)
  );

  top_solver u_solver (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (start),
    .job_start     (job_start),
    .job_done      (job_done),
    .cfg_map       (cfg_map),
    .cfg_edge      (cfg_edge),
    .pair_ready    (pair_ready),
    .pair_load     (pair_load),
    .hold_cross_i  (hold_cross_i),
    .hold_cross_q  (hold_cross_q),
    .hold_power    (hold_power),
    .his_req       (eng_his_req),
    .his_addr      (eng_his_addr),
    .his_data      (eng_his_data),
    .w_valid       (w_valid),
    .w_is_q        (w_is_q),
    .w_value       (w_value),
    .w_point       (w_point),
    .flag_pair_err (flag_pair_err),
    .flag_edge_err (flag_edge_err),
    .flag_zero_den (flag_zero_den)
  );

  top_project u_project (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .w_valid       (w_valid),
    .w_is_q        (w_is_q),
    .w_value       (w_value),
    .w_point       (w_point),
    .flag_pair_err (flag_pair_err),
    .flag_edge_err (flag_edge_err),
    .flag_zero_den (flag_zero_den),
    .bas_req       (eng_bas_req),
    .bas_addr      (eng_bas_addr),
    .bas_rdata     (bas_rdata),
    .job_done      (job_done),
    .job_pass      (job_pass),
    .job_pair_err  (job_pair_err),
    .job_edge_err  (job_edge_err),
    .job_zero_den  (job_zero_den),
    .upd_valid     (upd_valid),
    .upd_taps      (upd_taps)
  );

  top_sramport u_sramport (
    .clk          (clk),
    .rst          (rst),
    .eng_bas_req  (eng_bas_req),
    .eng_bas_addr (eng_bas_addr),
    .eng_his_req  (eng_his_req),
    .eng_his_addr (eng_his_addr),
    .eng_his_data (eng_his_data),
    .win_req      (win_req),
    .win_sel      (win_sel),
    .win_we       (win_we),
    .win_addr     (win_addr),
    .win_wdata    (win_wdata),
    .win_ack      (win_ack),
    .win_rdata    (win_rdata),
    .bas_ce       (bas_ce),
    .bas_we       (bas_we),
    .bas_addr     (bas_addr),
    .bas_wdata    (bas_wdata),
    .bas_rdata    (bas_rdata),
    .his_ce       (his_ce),
    .his_we       (his_we),
    .his_addr     (his_addr),
    .his_wdata    (his_wdata),
    .his_rdata    (his_rdata)
  );

endmodule
