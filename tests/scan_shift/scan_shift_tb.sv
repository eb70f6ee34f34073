`timescale 1ns/1ps

module scan_shift_tb;

  parameter bit TOP = 1'b0;
  localparam int CHAINS = TOP ? 5 : 4;
  localparam int DEPTH = 1 << 20;

  // SHIFT CLOCK
  // clk_core and clk_cfg run on one 10 ns clock at the top, since their rising edges are
  // aligned at the ports and no chain crosses between them.
  logic clk = 1'b0;

  always #5 clk = ~clk;

  // STIMULUS
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [DEPTH];
  int                cycles;
  string             stimulus_file;
  string             response_file;
  int                response;

  // DESIGN
  // Every functional input is held at 0. Resets are inactive and trst_n holds the TAP
  // in reset, because the TAP is not scanned.
  generate
    if (TOP) begin : level
      iqt_top dut (
        .clk_core      (clk),
        .clk_cfg       (clk),
        .rst_core_n    (1'b1),
        .rst_cfg_n     (1'b1),
        .car0_valid    (1'b0),
        .car0_i        (12'd0),
        .car0_q        (12'd0),
        .car1_valid    (1'b0),
        .car1_i        (12'd0),
        .car1_q        (12'd0),
        .car2_valid    (1'b0),
        .car2_i        (12'd0),
        .car2_q        (12'd0),
        .car3_valid    (1'b0),
        .car3_i        (12'd0),
        .car3_q        (12'd0),
        .cor_taps      (),
        .cor_valid     (),
        .cor_bank      (),
        .cor_ready     (1'b0),
        .cor_live_bank (1'b0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (),
        .s_axi_awaddr  (16'd0),
        .s_axi_awprot  (3'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_bvalid  (),
        .s_axi_bready  (1'b0),
        .s_axi_bresp   (),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (),
        .s_axi_araddr  (16'd0),
        .s_axi_arprot  (3'd0),
        .s_axi_rvalid  (),
        .s_axi_rready  (1'b0),
        .s_axi_rdata   (),
        .s_axi_rresp   (),
        .irq           (),
        .tck           (1'b0),
        .tms           (1'b1),
        .tdi           (1'b0),
        .trst_n        (1'b0),
        .tdo           (),
        .test_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
      );
    end else begin : level
      iqt_carrier dut (
        .clk_core       (clk),
        .rst_n          (1'b1),
        .start          (1'b0),
        .in_valid       (1'b0),
        .in_i           (12'd0),
        .in_q           (12'd0),
        .xo_valid       (),
        .xo_first       (),
        .xo_last        (),
        .xo_i           (),
        .xo_q           (),
        .xi_valid       (1'b0),
        .xi_first       (1'b0),
        .xi_last        (1'b0),
        .xi_i           (16'd0),
        .xi_q           (16'd0),
        .st_req         (1'b0),
        .st_addr        (8'd0),
        .st_gnt         (),
        .st_rvalid      (),
        .st_rdata       (),
        .win_done       (),
        .win_slot       (),
        .cfg_win_frames (8'd0),
        .cfg_shift      (4'd0),
        .status         (),
        .mbist_start    (1'b0),
        .mbist_done     (),
        .mbist_fail     (),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
      );
    end
  endgenerate

  // SHIFT
  // scan_out is sampled at the falling edge before the next bit is applied, so response
  // line t holds the chain outputs after t rising edges.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > DEPTH)
      $fatal(1, "scan_shift_tb: +cycles=N missing or out of range");
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file))
      $fatal(1, "scan_shift_tb: +stimulus=FILE and +response=FILE are required");
    $readmemb(stimulus_file, pattern, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0)
      $fatal(1, "scan_shift_tb: cannot write %s", response_file);

    for (int t = 0; t < cycles; t++) begin
      $fdisplay(response, "%b", scan_out);
      scan_in = pattern[t];
      @(negedge clk);
    end
    $fdisplay(response, "%b", scan_out);
    $fdisplay(response, "END");
    $fclose(response);
    $finish;
  end

endmodule
