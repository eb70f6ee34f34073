module tb_top;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;
  logic tck      = 1'b0;

  always #0.5 clk_core = ~clk_core;
  always #1.0 clk_cfg  = ~clk_cfg;

  initial begin
    #3.3;
    forever #20 tck = ~tck;
  end

  // DUT
  logic         rst_core_n = 1'b1;
  logic         rst_cfg_n  = 1'b1;
  logic         trst_n     = 1'b1;
  logic [3:0]   car_valid  = 4'd0;
  logic [11:0]  car_i [4];
  logic [11:0]  car_q [4];
  logic [127:0] cor_taps;
  logic         cor_valid;
  logic         cor_bank;
  logic         cor_ready     = 1'b0;
  logic         cor_live_bank = 1'b0;
  logic         awvalid = 1'b0;
  logic         awready;
  logic [15:0]  awaddr  = 16'd0;
  logic         wvalid  = 1'b0;
  logic         wready;
  logic [31:0]  wdata   = 32'd0;
  logic [3:0]   wstrb   = 4'hF;
  logic         bvalid;
  logic         bready  = 1'b0;
  logic [1:0]   bresp;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [15:0]  araddr  = 16'd0;
  logic         rvalid;
  logic         rready  = 1'b0;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         irq;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic [4:0]   scan_out;

  iqt_top dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .car0_valid    (car_valid[0]),
    .car0_i        (car_i[0]),
    .car0_q        (car_q[0]),
    .car1_valid    (car_valid[1]),
    .car1_i        (car_i[1]),
    .car1_q        (car_q[1]),
    .car2_valid    (car_valid[2]),
    .car2_i        (car_i[2]),
    .car2_q        (car_q[2]),
    .car3_valid    (car_valid[3]),
    .car3_i        (car_i[3]),
    .car3_q        (car_q[3]),
    .cor_taps      (cor_taps),
    .cor_valid     (cor_valid),
    .cor_bank      (cor_bank),
    .cor_ready     (cor_ready),
    .cor_live_bank (cor_live_bank),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_araddr  (araddr),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .irq           (irq),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .trst_n        (trst_n),
    .tdo           (tdo),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (5'd0),
    .scan_out      (scan_out)
  );

  // CHECKS
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // AXI MASTER
  task automatic cfg_cycles(input int n);
    repeat (n) @(posedge clk_cfg);
    #0.1;
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    bit aw_done = 0;
    bit w_done  = 0;
    @(posedge clk_cfg);
    #0.1;
    awvalid = 1'b1;
    awaddr  = addr;
    wvalid  = 1'b1;
    wdata   = data;
    wstrb   = strb;
    while (!(aw_done && w_done)) begin
      @(posedge clk_cfg);
      if (awvalid && awready)
        aw_done = 1;
      if (wvalid && wready)
        w_done = 1;
      #0.1;
      if (aw_done)
        awvalid = 1'b0;
      if (w_done)
        wvalid = 1'b0;
    end
    bready = 1'b1;
    do @(posedge clk_cfg); while (!bvalid);
    resp = bresp;
    #0.1;
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(posedge clk_cfg);
    #0.1;
    arvalid = 1'b1;
    araddr  = addr;
    do @(posedge clk_cfg); while (!arready);
    #0.1;
    arvalid = 1'b0;
    rready  = 1'b1;
    do @(posedge clk_cfg); while (!rvalid);
    data = rdata;
    resp = rresp;
    #0.1;
    rready = 1'b0;
  endtask

  task automatic write_expect(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] expected,
                              input string name);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    check(resp == expected, $sformatf("write %s 0x%08h: bresp %0d, expected %0d", name, data, resp, expected));
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [1:0] expected_resp,
                             input string name);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    check(resp == expected_resp, $sformatf("read %s: rresp %0d, expected %0d", name, resp, expected_resp));
    check(data == expected, $sformatf("read %s: 0x%08h, expected 0x%08h", name, data, expected));
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    check(resp == OKAY, $sformatf("read 0x%04h: rresp %0d", addr, resp));
  endtask

  // TAP DRIVER
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through a scan of length bits and back to Run-Test/Idle.
  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    logic bit_out;
    tap_step(1'b1, 1'b0, bit_out);
    if (instruction)
      tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    data_out = 32'd0;
    for (int k = 0; k < length; k++) begin
      tap_step(k == length - 1, data_in[k], bit_out);
      data_out[k] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic [31:0] out;
    tap_scan(1'b1, 4, {28'd0, code}, out);
    captured = out[3:0];
  endtask

  task automatic mbist_request_tap();
    logic [31:0] out;
    logic [3:0]  captured;
    wait (!dut.tap_request && !dut.tap_ack);
    tap_instruction(4'b1000, captured);
    tap_scan(1'b0, 13, 32'd1, out);
  endtask

  // CARRIERS
  always @(posedge clk_core) begin
    for (int c = 0; c < 4; c++) begin
      car_i[c] <= 12'($urandom);
      car_q[c] <= 12'($urandom);
    end
  end

  // FILTER MODEL
  int  transfers     = 0;
  realtime transfer_time = 0;
  int  offers        = 0;
  int  replaced      = 0;
  bit  switching     = 0;
  bit  switch_target;
  int  switch_timer;
  bit  last_valid    = 0;
  logic [127:0] last_taps;
  bit  last_bank_out;
  bit  ready_hold    = 0;
  logic [127:0] latest_update;
  logic cor_ready_q  = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (cor_valid && !last_valid) begin
        offers++;
        check(cor_bank == !cor_live_bank, "offer not to the bank opposite cor_live_bank");
        check(!switching, "offer made before the filter switched to the bank of the last transfer");
      end
      if (last_valid && !cor_ready_q)
        check(cor_valid && cor_taps == last_taps && cor_bank == last_bank_out, "offer dropped or changed while not taken");
      if (cor_valid && cor_ready) begin
        transfers++;
        transfer_time = $realtime;
        switching    = 1;
        switch_target = cor_bank;
        switch_timer = 1 + ($urandom % 256);
      end
      if (switching) begin
        switch_timer--;
        if (switch_timer == 0) begin
          switching = 0;
          cor_live_bank <= switch_target;
        end
      end
      if (cor_valid && !last_valid)
        check(cor_taps == latest_update, "offer does not carry the newest passing job");
      if (dut.upd_valid) begin
        if (dut.u_corlink.pending)
          replaced++;
        latest_update = dut.upd_taps;
      end
      cor_ready <= ready_hold ? 1'b0 : (($urandom % 4) != 0);
    end
    cor_ready_q   = cor_ready;
    last_valid    = cor_valid;
    last_taps     = cor_taps;
    last_bank_out = cor_bank;
  end

  // JOB AND PAIRING MONITORS
  int jobs_seen    = 0;
  int fails_seen   = 0;
  int pair_fails   = 0;
  int edge_fails   = 0;
  realtime job_time  = 0;
  realtime fail_time = 0;
  int updates_seen = 0;
  logic [15:0] xo_i_last [2][4];
  logic [3:0]  xo_valid_last [2];
  int pair_checks = 0;

  always @(posedge clk_core) begin
    if (dut.rst_core || dut.part_start[0]) begin
      jobs_seen  = 0;
      fails_seen = 0;
    end else if (dut.job_done) begin
      jobs_seen++;
      job_time = $realtime;
      if (!dut.job_pass) begin
        fails_seen++;
        fail_time = $realtime;
      end
      pair_fails += dut.job_pair_err;
      edge_fails += dut.job_edge_err;
    end
    if (!dut.rst_core && !dut.part_start[0]) begin
      for (int j = 0; j < 4; j++) begin
        if (dut.xi_valid[j]) begin
          pair_checks++;
          check(xo_valid_last[1][dut.core_map[2*j +: 2]] &&
                dut.xi_i[16*j +: 16] == xo_i_last[1][dut.core_map[2*j +: 2]],
                $sformatf("xi of partition %0d is not xo of its map source two cycles earlier", j));
        end
      end
    end
    xo_valid_last[1] = xo_valid_last[0];
    for (int c = 0; c < 4; c++) begin
      xo_i_last[1][c] = xo_i_last[0][c];
      xo_i_last[0][c] = dut.xo_i[16*c +: 16];
    end
    xo_valid_last[0] = dut.xo_valid;
  end

  // START LATENCY
  realtime bvalid_time;
  int      start_latency = -1;
  bit      measure_start = 0;

  always @(posedge bvalid) begin
    if (measure_start && bvalid_time == 0)
      bvalid_time = $realtime;
  end

  always @(posedge dut.part_start[0]) begin
    if (measure_start && start_latency < 0) begin
      start_latency = int'($realtime - bvalid_time);
      $display("INFO start at the partition pins %0d clk_core cycles after BVALID", start_latency);
    end
  end

  // HELPERS
  // A counter read may miss an event of the last few cycles that is still on its way
  // to clk_cfg, so one event less is accepted only if the last one is that recent.
  task automatic check_count(input logic [15:0] addr, input int seen, input realtime last,
                             input string name);
    logic [31:0] value;
    read_reg(addr, value);
    check(value == seen || (value == seen - 1 && $realtime - last < 16.0),
          $sformatf("%s %0d, seen %0d", name, value, seen));
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int tries = 0;
    do begin
      read_reg(16'h0008, status);
      tries++;
    end while ((status[0] || status[2]) && tries < 2000);
    check(!status[0] && !status[2], "core did not become idle");
  endtask

  task automatic clear_stale();
    write_expect(16'h17F8, 32'h0000_1111, OKAY, "BASIS[255] low");
    write_expect(16'h17FC, 32'h0000_2222, OKAY, "BASIS[255] high");
  endtask

  task automatic wait_mbist_end(output logic [31:0] mbist);
    int tries = 0;
    do begin
      cfg_cycles(50);
      read_reg(16'h0030, mbist);
      tries++;
    end while (mbist[17] && tries < 400);
  endtask

  // SEQUENCE
  logic [31:0] value;
  logic [31:0] status;
  logic [31:0] mbist;
  logic [3:0]  captured;
  logic [1:0]  resp;
  int          race_hits = 0;
  int          granted   = 0;
  int          enabled   = 0;

  always @(posedge clk_cfg) begin
    if (dut.u_axi.enable_on && dut.u_mbist.request) begin
      race_hits++;
      check(!dut.mbist_grant, "MBIST granted in the cycle of an enable write");
    end
  end

  initial begin
    for (int c = 0; c < 4; c++) begin
      car_i[c] = 12'd0;
      car_q[c] = 12'd0;
    end

    // reset
    #0.1;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    trst_n     = 1'b0;
    #20;
    check({awready, wready, arready} === 3'b000, "AXI ready not low during rst_cfg_n");
    check(cor_valid === 1'b0, "cor_valid not low in reset");
    check(irq === 1'b0 && tdo === 1'b0, "irq or tdo not low in reset");
    check({bvalid, rvalid} === 2'b00, "AXI valid not low in reset");
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    trst_n     = 1'b1;
    cfg_cycles(4);
    check({awready, wready, arready} === 3'b111, "AXI not ready after reset");

    // register map
    read_expect(16'h0000, 32'h4951_5401, OKAY, "ID");
    read_expect(16'h0004, 32'd0, OKAY, "CTRL");
    read_expect(16'h0008, 32'h8, OKAY, "STATUS with basis_stale after reset");
    read_expect(16'h000C, 32'd0, OKAY, "IRQ_MASK");
    read_expect(16'h0010, 32'h1B, OKAY, "MAP");
    read_expect(16'h0014, 32'd32, OKAY, "WINDOW");
    read_expect(16'h0018, 32'd4, OKAY, "SHIFT");
    read_expect(16'h001C, 32'd4, OKAY, "HIST");
    read_expect(16'h0020, 32'h0400_0000, OKAY, "EDGE");
    read_expect(16'h0024, 32'd0, OKAY, "JOBS");
    read_expect(16'h0028, 32'd0, OKAY, "UPDATES");
    read_expect(16'h002C, 32'd0, OKAY, "FAILS");
    read_expect(16'h0030, 32'd0, OKAY, "MBIST");
    read_expect(16'h0034, 32'd0, SLVERR, "unmapped 0x34");
    read_expect(16'h0006, 32'd0, SLVERR, "unaligned 0x06");
    read_expect(16'h3000, 32'd0, SLVERR, "unmapped 0x3000");

    write_expect(16'h0010, 32'hE4, OKAY, "MAP identity");
    read_expect(16'h0010, 32'hE4, OKAY, "MAP");
    write_expect(16'h0010, 32'h00, SLVERR, "MAP not an involution");
    write_expect(16'h0010, 32'hB1, OKAY, "MAP swap 0-1 2-3");
    read_expect(16'h0010, 32'hB1, OKAY, "MAP");
    write_expect(16'h0010, 32'h1B, OKAY, "MAP reset value");
    write_expect(16'h0014, 32'd31, SLVERR, "WINDOW 31");
    write_expect(16'h0014, 32'd200, OKAY, "WINDOW 200");
    read_expect(16'h0014, 32'd200, OKAY, "WINDOW");
    write_expect(16'h0014, 32'd32, OKAY, "WINDOW 32");
    write_expect(16'h001C, 32'd0, SLVERR, "HIST 0");
    write_expect(16'h001C, 32'd31, SLVERR, "HIST 31");
    write_expect(16'h001C, 32'd30, OKAY, "HIST 30");
    read_expect(16'h001C, 32'd30, OKAY, "HIST");
    write_expect(16'h001C, 32'd4, OKAY, "HIST 4");
    write_expect(16'h0018, 32'd9, OKAY, "SHIFT 9");
    read_expect(16'h0018, 32'd9, OKAY, "SHIFT");
    write_expect(16'h0018, 32'd4, OKAY, "SHIFT 4");
    write_expect(16'h0020, 32'h1234_5678, OKAY, "EDGE");
    read_expect(16'h0020, 32'h1234_5678, OKAY, "EDGE");
    write_expect(16'h0020, 32'h0400_0000, OKAY, "EDGE");
    write_expect(16'h000C, 32'hFFFF_FFFF, OKAY, "IRQ_MASK");
    read_expect(16'h000C, 32'h0000_0F70, OKAY, "IRQ_MASK");
    write_expect(16'h000C, 32'd0, OKAY, "IRQ_MASK");
    write_expect(16'h0000, 32'd0, SLVERR, "ID");
    write_expect(16'h0024, 32'd0, SLVERR, "JOBS");
    write_expect(16'h0030, 32'd0, SLVERR, "MBIST");
    write_expect(16'h2000, 32'd0, SLVERR, "HISTORY");
    write_expect(16'h0040, 32'd0, SLVERR, "unmapped 0x40");
    axi_write(16'h0014, 32'd32, 4'h7, resp);
    check(resp == SLVERR, "partial strobe not refused");
    read_expect(16'h0014, 32'd32, OKAY, "WINDOW after partial strobe");
    write_expect(16'h0008, 32'hFFFF_FFFF, OKAY, "STATUS clear");

    // basis window
    write_expect(16'h1018, 32'hAAAA_0003, OKAY, "BASIS[3] low");
    write_expect(16'h101C, 32'h5555_0003, OKAY, "BASIS[3] high");
    read_expect(16'h1018, 32'hAAAA_0003, OKAY, "BASIS[3] low");
    read_expect(16'h101C, 32'h5555_0003, OKAY, "BASIS[3] high");
    axi_write(16'h1004, 32'h1, 4'h3, resp);
    check(resp == SLVERR, "partial strobe on BASIS not refused");

    // TAP
    tap_idle();
    tap_scan(1'b0, 32, 32'd0, value);
    check(value == 32'h11A7_0001, $sformatf("IDCODE after reset 0x%08h", value));
    tap_instruction(4'b1111, captured);
    check(captured == 4'b0001, $sformatf("IR capture %b", captured));
    tap_scan(1'b0, 8, 32'hA5, value);
    check(value[7:0] == 8'h4A, $sformatf("BYPASS shifted 0x%02h", value[7:0]));
    tap_instruction(4'b0101, captured);
    tap_scan(1'b0, 8, 32'h3C, value);
    check(value[7:0] == 8'h78, $sformatf("unused code not BYPASS, shifted 0x%02h", value[7:0]));
    tap_instruction(4'b0001, captured);
    tap_scan(1'b0, 32, 32'd0, value);
    check(value == 32'h11A7_0001, $sformatf("IDCODE 0x%08h", value));

    // MBIST run
    clear_stale();
    mbist_request_tap();
    cfg_cycles(20);
    read_reg(16'h0008, status);
    check(status[2] && status[3], "MBIST not running or basis not stale after the grant");
    read_expect(16'h1018, 32'd0, SLVERR, "BASIS read during MBIST");
    write_expect(16'h17FC, 32'd0, SLVERR, "BASIS write during MBIST");
    wait_mbist_end(mbist);
    check(mbist[16] && mbist[9:0] == 10'd0 && !mbist[17] && !mbist[18],
          $sformatf("MBIST result 0x%08h, expected done and no fail", mbist));
    tap_scan(1'b0, 13, 32'd0, value);
    check(value[12:0] == 13'b0000000000_100, $sformatf("MBIST capture 0x%04h", value[12:0]));
    write_expect(16'h0004, 32'd1, SLVERR, "CTRL enable with stale basis");
    write_expect(16'h17F8, 32'h0000_1111, OKAY, "BASIS[255] low");
    read_reg(16'h0008, status);
    check(status[3], "basis_stale cleared by the lower half");
    write_expect(16'h17FC, 32'h0000_2222, OKAY, "BASIS[255] high");
    read_reg(16'h0008, status);
    check(!status[3], "basis_stale not cleared by BASIS[255] high");
    read_expect(16'h17F8, 32'h0000_1111, OKAY, "BASIS[255] low");
    read_expect(16'h1018, 32'd0, OKAY, "BASIS[3] low after MBIST");
    write_expect(16'h1018, 32'hAAAA_0003, OKAY, "BASIS[3] low");
    write_expect(16'h101C, 32'h5555_0003, OKAY, "BASIS[3] high");

    // run with the filter model
    // The carriers are independent white noise, so every w is estimator noise with a
    // spread of a few percent of full scale. EDGE is opened to 0.5 here so that jobs pass
    // and the link is exercised, and is closed to 0 below to make them fail.
    write_expect(16'h0020, 32'h2000_0000, OKAY, "EDGE 0.5");
    write_expect(16'h000C, 32'h0000_0F70, OKAY, "IRQ_MASK");
    measure_start = 1;
    bvalid_time   = 0;
    car_valid     = 4'hF;
    write_expect(16'h0004, 32'd1, OKAY, "CTRL enable");
    cfg_cycles(5);
    measure_start = 0;
    check(start_latency >= 0, "no start seen at the partition pins");
    read_reg(16'h0008, status);
    check(status[0], "busy not set after start");
    write_expect(16'h0010, 32'hE4, SLVERR, "MAP while enabled");
    write_expect(16'h1000, 32'h0, SLVERR, "BASIS while enabled");
    read_expect(16'h1018, 32'hAAAA_0003, OKAY, "BASIS[3] low while enabled");

    // MBIST refused while enabled
    mbist_request_tap();
    cfg_cycles(20);
    read_reg(16'h0030, mbist);
    check(mbist[18] && !mbist[17], $sformatf("MBIST not refused while enabled, 0x%08h", mbist));

    cfg_cycles(3500);
    check(jobs_seen > 4, $sformatf("only %0d jobs", jobs_seen));
    check_count(16'h0024, jobs_seen, job_time, "JOBS");
    check_count(16'h0028, transfers, transfer_time, "UPDATES");
    check_count(16'h002C, fails_seen, fail_time, "FAILS");
    read_reg(16'h0008, status);
    check(status[11:8] == 4'd0, $sformatf("align_err set 0x%x", status[11:8]));
    $display("INFO link: %0d offers, %0d transfers, %0d jobs, %0d exchange words checked",
             offers, transfers, jobs_seen, pair_checks);
    $display("INFO jobs: %0d failed, %0d on the pair check, %0d on the edge check",
             fails_seen, pair_fails, edge_fails);
    check(transfers > 2 && pair_checks > 1000, "link or exchange not exercised");
    check(pair_fails == 0, "pair check failed with an involutive map");

    // the filter stalls, so newer jobs replace the pending update
    ready_hold = 1;
    cfg_cycles(1000);
    ready_hold = 0;
    cfg_cycles(1000);
    $display("INFO link: %0d pending updates replaced while the filter stalled", replaced);
    check(replaced > 0, "no pending update was replaced");
    check_count(16'h0028, transfers, transfer_time, "UPDATES");

    // failing jobs, sticky bits and irq
    write_expect(16'h0004, 32'd0, OKAY, "CTRL disable");
    wait_idle();
    write_expect(16'h0020, 32'd0, OKAY, "EDGE 0");
    write_expect(16'h0004, 32'd1, OKAY, "CTRL enable");
    cfg_cycles(700);
    check_count(16'h002C, fails_seen, fail_time, "FAILS");
    check_count(16'h0024, jobs_seen, job_time, "JOBS after restart");
    read_reg(16'h0008, status);
    check(fails_seen > 0 && fails_seen == jobs_seen, $sformatf("%0d of %0d jobs failed with EDGE 0", fails_seen, jobs_seen));
    check(status[5] && irq, "edge_err or irq not raised by a failing job");
    write_expect(16'h0004, 32'd0, OKAY, "CTRL disable");
    wait_idle();
    write_expect(16'h0008, 32'h0000_0020, OKAY, "STATUS clear edge_err");
    cfg_cycles(2);
    read_reg(16'h0008, status);
    check(!status[5] && !irq, "edge_err or irq not cleared");
    write_expect(16'h0020, 32'h2000_0000, OKAY, "EDGE 0.5");

    // trst_n in mid-MBIST
    mbist_request_tap();
    cfg_cycles(300);
    read_reg(16'h0030, mbist);
    check(mbist[17], "MBIST not running before trst_n");
    @(negedge tck);
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    cfg_cycles(10);
    read_reg(16'h0030, mbist);
    check(mbist == 32'd0, $sformatf("MBIST after trst_n 0x%08h, expected neither done, fail nor refused", mbist));
    cfg_cycles(20);
    check(!dut.bist_sel && !dut.part_mbist[0], "collars not released after trst_n");
    cfg_cycles(2000);
    read_reg(16'h0030, mbist);
    check(!mbist[17] && !mbist[16], "MBIST ran again after trst_n");
    tap_idle();

    // enable against an MBIST request in the same cycle
    for (int offset = -1; offset <= 2; offset++) begin
      clear_stale();
      wait (!dut.tap_request && !dut.tap_ack && !dut.u_mbist.request_sync);
      @(posedge clk_cfg);
      #0.1;
      awvalid = 1'b1;
      awaddr  = 16'h0004;
      wdata   = 32'd1;
      wstrb   = 4'hF;
      @(posedge clk_cfg);
      #0.1;
      awvalid = 1'b0;
      fork
        mbist_request_tap();
        begin
          if (offset >= 0) begin
            while (!dut.u_mbist.u_request_sync.stage1) begin
              @(posedge clk_cfg);
              #0.1;
            end
            repeat (offset) cfg_cycles(1);
          end
          wvalid = 1'b1;
          @(posedge clk_cfg);
          #0.1;
          wvalid = 1'b0;
          bready = 1'b1;
          do @(posedge clk_cfg); while (!bvalid);
          resp = bresp;
          #0.1;
          bready = 1'b0;
        end
      join
      cfg_cycles(20);
      read_reg(16'h0030, mbist);
      read_reg(16'h0004, value);
      if (resp == OKAY) begin
        enabled++;
        check(value[0] && mbist[18] && !mbist[17], $sformatf("offset %0d: enable won but MBIST 0x%08h", offset, mbist));
        write_expect(16'h0004, 32'd0, OKAY, "CTRL disable");
        wait_idle();
      end else begin
        granted++;
        check(!value[0] && (mbist[17] || mbist[16]), $sformatf("offset %0d: enable refused but MBIST 0x%08h", offset, mbist));
        wait_mbist_end(mbist);
      end
    end
    $display("INFO race: %0d exact same-cycle hits, %0d enable wins, %0d grants", race_hits, enabled, granted);
    check(race_hits >= 1, "the same-cycle case was not hit");

    // core reset with a window access in flight
    clear_stale();
    write_expect(16'h1018, 32'hAAAA_0003, OKAY, "BASIS[3] low");
    write_expect(16'h101C, 32'h5555_0003, OKAY, "BASIS[3] high");
    write_expect(16'h0004, 32'd1, OKAY, "CTRL enable");
    @(posedge clk_cfg);
    #0.1;
    arvalid = 1'b1;
    araddr  = 16'h1018;
    @(posedge clk_cfg);
    #0.1;
    arvalid = 1'b0;
    rready  = 1'b1;
    @(posedge clk_core);
    rst_core_n = 1'b0;
    do @(posedge clk_cfg); while (!rvalid);
    check(rresp == SLVERR, "window read in flight at core reset not refused");
    #0.1;
    rready = 1'b0;
    read_expect(16'h2000, 32'd0, SLVERR, "HISTORY during core reset");
    read_reg(16'h0008, status);
    check(status[1], "core_reset not seen in STATUS");
    repeat (8) @(posedge clk_core);
    rst_core_n = 1'b1;
    cfg_cycles(10);
    read_reg(16'h0008, status);
    check(!status[1] && status[0], "no restart after core reset with enable at 1");
    read_expect(16'h1018, 32'hAAAA_0003, OKAY, "BASIS[3] after core reset");

    // configuration reset alone while the link holds an offer and a TAP request is made
    ready_hold = 1;
    cfg_cycles(700);
    check(cor_valid, "no offer held before the configuration reset");
    @(posedge clk_cfg);
    #0.1;
    rst_cfg_n = 1'b0;
    cfg_cycles(3);
    check({awready, wready, arready} === 3'b000, "AXI ready not low during rst_cfg_n");
    mbist_request_tap();
    wait (!dut.tap_request);
    cfg_cycles(10);
    rst_cfg_n = 1'b1;
    cfg_cycles(3);
    read_expect(16'h0004, 32'd0, OKAY, "CTRL after configuration reset");
    read_expect(16'h0030, 32'd0, OKAY, "MBIST after configuration reset with a request during it");
    read_reg(16'h0008, status);
    check(status[0], "busy cleared while the link holds an offer");
    write_expect(16'h0004, 32'd1, SLVERR, "CTRL enable while busy");
    ready_hold = 0;
    wait_idle();
    write_expect(16'h0004, 32'd1, SLVERR, "CTRL enable with basis_stale after configuration reset");
    clear_stale();
    write_expect(16'h0004, 32'd1, OKAY, "CTRL enable after busy cleared");
    write_expect(16'h0004, 32'd0, OKAY, "CTRL disable");
    wait_idle();

    // core reset in mid-MBIST
    mbist_request_tap();
    cfg_cycles(300);
    read_reg(16'h0030, mbist);
    check(mbist[17], "MBIST not running before the core reset");
    rst_core_n = 1'b0;
    repeat (8) @(posedge clk_core);
    rst_core_n = 1'b1;
    cfg_cycles(10);
    read_expect(16'h0030, 32'd0, OKAY, "MBIST after a core reset");
    cfg_cycles(3000);
    read_expect(16'h0030, 32'd0, OKAY, "MBIST long after a core reset");

    $display("%s: %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("FAIL timeout");
    $finish;
  end

endmodule
