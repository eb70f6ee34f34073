`timescale 1ns/1ps

module tb_carrier;

  localparam int N          = 8;        // default SUBBANDS of iqt_carrier
  localparam int BIN_BITS   = $clog2(N);
  localparam int SLOT_BITS  = 8 - BIN_BITS;
  localparam int SLOTS      = 256 / N;
  localparam int D_FFT      = 13;       // valid cycles, FFT input register to output position
  localparam int D_CLOSE    = 11;       // partition pins to SRAM write, one less than at the top
  localparam int D_WRITE    = 10;       // reorder read to SRAM write cycle
  localparam int MAX_CYCLES = 60000;
  localparam int MARCH_OPS  = 10 * 256;

  // DUT
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        in_valid = 1'b0;
  logic [11:0] in_i = '0;
  logic [11:0] in_q = '0;
  logic        xo_valid;
  logic        xo_first;
  logic        xo_last;
  logic [15:0] xo_i;
  logic [15:0] xo_q;
  logic        xi_valid;
  logic        xi_first;
  logic        xi_last;
  logic [15:0] xi_i;
  logic [15:0] xi_q;
  logic        st_req = 1'b0;
  logic [7:0]  st_addr = '0;
  logic        st_gnt;
  logic        st_rvalid;
  logic [95:0] st_rdata;
  logic        win_done;
  logic [SLOT_BITS-1:0] win_slot;
  logic [7:0]  cfg_win_frames = 8'd32;
  logic [3:0]  cfg_shift = 4'd4;
  logic        status;
  logic        mbist_start = 1'b0;
  logic        mbist_done;
  logic [1:0]  mbist_fail;
  logic [3:0]  scan_out;

  always #0.5 clk_core = !clk_core;

  iqt_carrier dut (
    .in_valid       (in_valid),
    .in_i           (in_i),
    .in_q           (in_q),
    .xo_valid       (xo_valid),
    .xo_first       (xo_first),
    .xo_last        (xo_last),
    .xo_i           (xo_i),
    .xo_q           (xo_q),
    .xi_valid       (xi_valid),
    .xi_first       (xi_first),
    .xi_last        (xi_last),
    .xi_i           (xi_i),
    .xi_q           (xi_q),
    .st_req         (st_req),
    .st_addr        (st_addr),
    .st_gnt         (st_gnt),
    .st_rvalid      (st_rvalid),
    .st_rdata       (st_rdata),
    .win_done       (win_done),
    .win_slot       (win_slot),
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .start          (start),
    .cfg_win_frames (cfg_win_frames),
    .cfg_shift      (cfg_shift),
    .status         (status),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'b0000),
    .scan_out       (scan_out)
  );

  // LOOPBACK THROUGH S2 AND S3
  logic [34:0] s2_word;
  logic [34:0] s3_word;

  always @(posedge clk_core) begin
    s2_word <= {xo_valid & rst_n & !start, xo_first, xo_last, xo_i, xo_q};
    s3_word <= {s2_word[34] & rst_n & !start, s2_word[33:0]};
  end

  assign {xi_valid, xi_first, xi_last, xi_i, xi_q} = s3_word;

  // CHECK COUNTERS
  int errors = 0;
  int cycle = 0;
  int reads_served = 0;
  int reads_checked = 0;
  int reads_ignored = 0;
  int writes_seen = 0;
  int windows_closed = 0;
  int wrapped_closes = 0;
  int close_times_checked = 0;
  int sample_count = 0;
  int grants_withheld = 0;
  int saturated_high = 0;
  int saturated_low = 0;
  int march_index = 0;
  bit march_enable = 1'b0;

  task automatic fail_check(input string what);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  // REFERENCE MODEL
  typedef struct {
    int          due;
    int          addr;
    logic [31:0] cross_i;
    logic [31:0] cross_q;
    logic [31:0] power;
  } write_t;

  typedef struct {
    int          due;
    int          addr;
    bit          known;
    logic [95:0] data;
  } response_t;

  write_t      pending[$];
  response_t   responses[$];
  longint      acc [3][N];
  logic [95:0] memory [256];
  bit          written [256];
  bit          gnt_at [MAX_CYCLES];
  bit          req_at [MAX_CYCLES];
  logic [7:0]  addr_at [MAX_CYCLES];
  bit          rst_at [MAX_CYCLES];
  bit          start_at [MAX_CYCLES];
  int          sample_cycle [MAX_CYCLES];
  int          close_at = -10;
  int          close_slot_seen = 0;
  int          frame = 0;
  int          window = 0;
  int          step = 0;
  int          model_frames = 32;
  int          model_shift = 4;
  bit          expect_xo = 1'b0;
  bit          expect_first;
  bit          expect_last;
  logic [15:0] expect_xo_i;
  logic [15:0] expect_xo_q;
  bit          march_we [MARCH_OPS];
  logic [7:0]  march_addr [MARCH_OPS];
  bit          march_data [MARCH_OPS];
  int          march_length = 0;

  function automatic longint sat32(input longint value);
    if (value > 64'sd2147483647) begin
      saturated_high++;
      return 64'sd2147483647;
    end
    if (value < -64'sd2147483648) begin
      saturated_low++;
      return -64'sd2147483648;
    end
    return value;
  endfunction

  task automatic model_read();
    longint own_i;
    longint own_q;
    longint sent_i;
    longint sent_q;
    longint term [3];
    bit     last;
    int     sample;
    write_t entry;

    own_i = longint'($signed(dut.read_own_i));
    own_q = longint'($signed(dut.read_own_q));
    sent_i = longint'($signed(dut.read_sent_i));
    sent_q = longint'($signed(dut.read_sent_q));
    term[0] = (own_i * sent_i - own_q * sent_q) >>> model_shift;
    term[1] = (own_i * sent_q + own_q * sent_i) >>> model_shift;
    term[2] = (own_i * own_i + own_q * own_q) >>> model_shift;
    last = frame == model_frames - 1;

    if (int'(dut.read_k) != step)
      fail_check($sformatf("read step %0d, expected %0d", dut.read_k, step));

    for (int n = 0; n < 3; n++) begin
      if (frame == 0)
        acc[n][step] = sat32(term[n]);
      else
        acc[n][step] = sat32(acc[n][step] + term[n]);
    end

    // Bin N - 1 of a window is written D_CLOSE cycles after sample
    // N W (w + 1) + N - 1 + D_FFT of the run was at the pins.
    if (last && step == N - 1) begin
      sample = N * model_frames * (window + 1) + N - 1 + D_FFT;
      if (sample >= sample_count)
        fail_check($sformatf("window %0d closes before sample %0d has arrived", window, sample));
      else if (cycle + D_WRITE != sample_cycle[sample] + D_CLOSE)
        fail_check($sformatf("window %0d closes %0d cycles after sample %0d, expected %0d",
                             window, cycle + D_WRITE - sample_cycle[sample], sample, D_CLOSE));
      else
        close_times_checked++;
      if (window >= SLOTS)
        wrapped_closes++;
    end

    if (last) begin
      entry.due = cycle + D_WRITE;
      entry.addr = (window % SLOTS) * N + step;
      entry.cross_i = acc[0][step][31:0];
      entry.cross_q = acc[1][step][31:0];
      entry.power = acc[2][step][31:0];
      pending.push_back(entry);
    end

    expect_xo = 1'b1;
    expect_first = step == 0;
    expect_last = last;
    expect_xo_i = dut.read_sent_i;
    expect_xo_q = dut.read_sent_q;

    if (step == N - 1) begin
      step = 0;
      if (last) begin
        frame = 0;
        window++;
      end else begin
        frame++;
      end
    end else begin
      step++;
    end
  endtask

  task automatic model_restart();
    write_t kept[$];
    frame = 0;
    window = 0;
    step = 0;
    model_frames = int'(cfg_win_frames);
    model_shift = int'(cfg_shift);
    foreach (pending[n])
      if (pending[n].due <= cycle)
        kept.push_back(pending[n]);
    pending = kept;
    expect_xo = 1'b0;
  endtask

  task automatic add_march(input bit write, input int addr, input bit data);
    march_we[march_length] = write;
    march_addr[march_length] = 8'(addr);
    march_data[march_length] = data;
    march_length++;
  endtask

  task automatic build_march();
    march_length = 0;
    for (int a = 0; a < 256; a++)
      add_march(1'b1, a, 1'b0);
    for (int element = 1; element <= 4; element++) begin
      for (int n = 0; n < 256; n++) begin
        int a = element >= 3 ? 255 - n : n;
        add_march(1'b0, a, !element[0]);
        add_march(1'b1, a, element[0]);
      end
    end
    for (int a = 0; a < 256; a++)
      add_march(1'b0, a, 1'b0);
  endtask

  // MONITOR
  always @(posedge clk_core) begin
    bit          reset_now;
    bit          write_due;
    write_t      entry;
    response_t   response;

    reset_now = !rst_n;
    rst_at[cycle] = reset_now;
    gnt_at[cycle] = st_gnt;
    req_at[cycle] = st_req;
    addr_at[cycle] = st_addr;
    start_at[cycle] = start;

    // Input valid is ignored in reset
    if (cycle > 0 && rst_at[cycle - 1] && dut.adv)
      fail_check("input register took a valid during reset");

    if (reset_now) begin
      sample_count = 0;
      pending.delete();
      responses.delete();
      expect_xo = 1'b0;
    end else begin
      // Window-close writes
      write_due = pending.size() > 0 && pending[0].due == cycle;
      if (write_due) begin
        entry = pending.pop_front();
        if (!dut.write_en)
          fail_check($sformatf("missing close write to %02x", entry.addr));
        else if (int'(dut.u_stats.sram_addr) != entry.addr)
          fail_check($sformatf("close write to %02x, expected %02x", dut.u_stats.sram_addr, entry.addr));
        else if ({dut.write_cross_i, dut.write_cross_q, dut.write_power} !== {entry.cross_i, entry.cross_q, entry.power})
          fail_check($sformatf("close write data at %02x", entry.addr));
        memory[entry.addr] = {entry.cross_i, entry.cross_q, entry.power};
        written[entry.addr] = 1'b1;
        writes_seen++;
        if (cycle >= 3 && gnt_at[cycle - 3])
          fail_check("st_gnt was 1 three cycles before a close write");
        if (entry.addr % N == N - 1) begin
          close_at = cycle;
          close_slot_seen = entry.addr / N;
        end
      end else if (dut.write_en) begin
        fail_check("unexpected close write");
      end
      if (!write_due && cycle >= 3 && !gnt_at[cycle - 3])
        grants_withheld++;

      // Read requests reach the SRAMs one cycle after the pins
      if (cycle >= 3 && req_at[cycle - 1] && !rst_at[cycle - 1]) begin
        if (gnt_at[cycle - 3]) begin
          reads_served++;
          if (!dut.u_stats.read_en)
            fail_check("granted request not taken");
          if (dut.write_en)
            fail_check("granted request met a close write");
          response.due = cycle + 2;
          response.addr = addr_at[cycle - 1];
          response.known = written[response.addr];
          response.data = memory[response.addr];
          responses.push_back(response);
        end else begin
          reads_ignored++;
          if (dut.u_stats.read_en)
            fail_check("request without grant was taken");
        end
      end

      // Read data
      if (responses.size() > 0 && responses[0].due == cycle) begin
        response = responses.pop_front();
        if (!st_rvalid)
          fail_check($sformatf("no read data for %02x", response.addr));
        else if (response.known) begin
          reads_checked++;
          if (st_rdata !== response.data)
            fail_check($sformatf("read %02x gave %024x, expected %024x", response.addr, st_rdata, response.data));
        end
      end else if (st_rvalid) begin
        fail_check("unexpected st_rvalid");
      end

      // Window done follows the write of bin N - 1
      if (win_done) begin
        if (close_at != cycle - 1)
          fail_check("win_done without a close");
        else if (int'(win_slot) != close_slot_seen)
          fail_check($sformatf("win_slot %0d, expected %0d", win_slot, close_slot_seen));
        windows_closed++;
      end else if (close_at == cycle - 1 && !start_at[cycle - 1]) begin
        fail_check("close without win_done");
      end

      // Sent stream at S1
      if (expect_xo) begin
        if (!xo_valid || xo_first != expect_first || xo_last != expect_last
            || xo_i != expect_xo_i || xo_q != expect_xo_q)
          fail_check("S1 word differs from the read port");
      end else if (xo_valid) begin
        fail_check("unexpected xo_valid");
      end
      expect_xo = 1'b0;

      if (status)
        fail_check("align_err set");

      // Reorder read port
      if (dut.read_valid)
        model_read();

      if (start)
        model_restart();

      // Samples of the run at the pins, counted from the one in the cycle of start
      if (start)
        sample_count = 0;
      if (in_valid) begin
        sample_cycle[sample_count] = cycle;
        sample_count++;
      end
    end

    // March C- operations on the collars
    if (!reset_now && dut.bist_sel) begin
      if (!dut.bist_ce)
        fail_check("collar selected without ce");
      else if (!march_enable || march_index >= MARCH_OPS)
        fail_check("MBIST operation outside a run");
      else begin
        if (dut.bist_we != march_we[march_index] || dut.bist_addr != march_addr[march_index]
            || (dut.bist_we && (dut.bist_wdata_cross != {64{march_data[march_index]}}
                                || dut.bist_wdata_power != {32{march_data[march_index]}})))
          fail_check($sformatf("March C- operation %0d differs", march_index));
        march_index++;
      end
    end

    cycle++;
    if (cycle >= MAX_CYCLES) begin
      $display("ERROR watchdog at cycle %0d", cycle);
      $display("TEST FAIL");
      $finish;
    end
  end

  // REQUESTS
  // A request is driven for cycle R only when st_gnt was 1 in R - 2, except for a few
  // deliberate ones without a grant, which must be ignored. The sweep reads every
  // address once.
  typedef enum {REQUESTS_OFF, REQUESTS_RANDOM, REQUESTS_SWEEP} request_mode_t;

  request_mode_t request_mode = REQUESTS_OFF;
  logic          grant_seen = 1'b0;
  int            sweep_addr = 0;

  always @(posedge clk_core) begin
    int dice;
    grant_seen <= st_gnt;
    dice = $urandom_range(99);
    st_req <= 1'b0;
    case (request_mode)
      REQUESTS_RANDOM: begin
        if ((grant_seen && dice < 60) || (!grant_seen && dice < 15)) begin
          st_req <= 1'b1;
          if (dice % 2 == 0)
            st_addr <= {SLOT_BITS'(close_slot_seen), BIN_BITS'($urandom_range(N - 1))};
          else
            st_addr <= 8'($urandom);
        end
      end
      REQUESTS_SWEEP: begin
        if (grant_seen) begin
          st_req <= 1'b1;
          st_addr <= 8'(sweep_addr);
          sweep_addr++;
          if (sweep_addr == 256)
            request_mode = REQUESTS_OFF;
        end
      end
      default: ;
    endcase
  end

  // STIMULUS
  // Inputs change on the falling edge. Verilator commits a non-blocking assignment from a
  // process resumed at the rising edge before the design samples it, which would move
  // the stimulus one cycle against the monitor.
  task automatic run_samples(input int count, input int valid_percent, input bit dc);
    logic [11:0] base_i;
    logic [11:0] base_q;
    int          pattern;
    for (int n = 0; n < count; n++) begin
      @(negedge clk_core);
      if (dc && n % 320 == 0) begin
        pattern = (n / 320) % 3;
        base_i = pattern == 0 ? 12'sd2040 : pattern == 1 ? 12'sd0 : -12'sd2040;
        base_q = pattern == 0 ? 12'sd2040 : pattern == 1 ? -12'sd2040 : 12'sd0;
      end
      in_valid = $urandom_range(99) < valid_percent;
      if (dc) begin
        in_i = base_i + 12'($urandom_range(7)) - 12'd3;
        in_q = base_q + 12'($urandom_range(7)) - 12'd3;
      end else begin
        in_i = 12'($urandom);
        in_q = 12'($urandom);
      end
    end
  endtask

  task automatic pulse_start(input logic [7:0] frames, input logic [3:0] shift);
    @(negedge clk_core);
    start = 1'b1;
    cfg_win_frames = frames;
    cfg_shift = shift;
    in_valid = 1'b1;
    in_i = 12'($urandom);
    in_q = 12'($urandom);
    @(negedge clk_core);
    start = 1'b0;
  endtask

  task automatic read_back_all();
    sweep_addr = 0;
    request_mode = REQUESTS_SWEEP;
    do
      @(negedge clk_core);
    while (request_mode != REQUESTS_OFF);
    repeat (8) @(negedge clk_core);
  endtask

  task automatic march_run(input logic [1:0] expected_fail);
    int wait_cycles = 0;
    build_march();
    march_index = 0;
    march_enable = 1'b1;
    @(negedge clk_core);
    mbist_start = 1'b1;
    do begin
      @(negedge clk_core);
      wait_cycles++;
    end while (!mbist_done && wait_cycles < MARCH_OPS + 100);
    if (!mbist_done)
      fail_check("MBIST never finished");
    if (march_index != MARCH_OPS)
      fail_check($sformatf("MBIST made %0d operations, expected %0d", march_index, MARCH_OPS));
    if (mbist_fail != expected_fail)
      fail_check($sformatf("mbist_fail %b, expected %b", mbist_fail, expected_fail));
    $display("MBIST done after %0d cycles, fail %b", wait_cycles, mbist_fail);
    repeat (20) begin
      @(negedge clk_core);
      if (!mbist_done || mbist_fail != expected_fail || dut.bist_sel)
        fail_check("MBIST result not held");
    end
    mbist_start = 1'b0;
    repeat (2) @(negedge clk_core);
    if (mbist_done || mbist_fail != 2'b00)
      fail_check("MBIST result kept after run fell");
    march_enable = 1'b0;
  endtask

  task automatic march_abort();
    build_march();
    march_index = 0;
    march_enable = 1'b1;
    @(negedge clk_core);
    mbist_start = 1'b1;
    repeat (700) @(negedge clk_core);
    mbist_start = 1'b0;
    @(negedge clk_core);
    @(negedge clk_core);
    if (dut.bist_sel)
      fail_check("collars still selected after run fell");
    repeat (20) begin
      @(negedge clk_core);
      if (mbist_done || mbist_fail != 2'b00 || dut.bist_sel)
        fail_check("aborted MBIST reports a result");
    end
    $display("MBIST aborted after %0d operations", march_index);
    march_enable = 1'b0;
  endtask

  task automatic march_reset();
    build_march();
    march_index = 0;
    march_enable = 1'b1;
    @(negedge clk_core);
    mbist_start = 1'b1;
    repeat (500) @(negedge clk_core);
    rst_n = 1'b0;
    repeat (4) @(negedge clk_core);
    march_enable = 1'b0;
    rst_n = 1'b1;
    repeat (MARCH_OPS + 100) begin
      @(negedge clk_core);
      if (mbist_done || mbist_fail != 2'b00 || dut.bist_sel)
        fail_check("MBIST ran on after a core reset");
    end
    mbist_start = 1'b0;
    @(negedge clk_core);
    $display("MBIST stopped by a core reset after %0d operations", march_index);
  endtask

  // SEQUENCE
  initial begin
    if (dut.SUBBANDS != N)
      $fatal(1, "iqt_carrier runs at SUBBANDS = %0d, the testbench is written for %0d", dut.SUBBANDS, N);
  end

  initial begin
    int seed;
    logic [1:0] expected_fail;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    expected_fail = {$test$plusargs("stuck_power") != 0, $test$plusargs("stuck_cross") != 0};

    // Reset with random traffic, which must be ignored
    repeat (6) begin
      @(negedge clk_core);
      in_valid = $urandom_range(1);
      in_i = 12'($urandom);
      in_q = 12'($urandom);
    end
    @(negedge clk_core);
    rst_n = 1'b1;
    in_valid = 1'b0;
    repeat (3) @(negedge clk_core);

    if (!$test$plusargs("mbist_only")) begin
      // W = 32 and shift 4 with random samples and gaps in valid
      pulse_start(8'd32, 4'd4);
      request_mode = REQUESTS_RANDOM;
      run_samples(N * 32 * 7 + 123, 92, 1'b0);

      // Restart under traffic, then run past the slot wrap
      pulse_start(8'd32, 4'd4);
      run_samples(N * 32 * (SLOTS + 4), 95, 1'b0);
      read_back_all();

      // Large constant bins with shift 0 drive the accumulators into saturation. The
      // level changes every 320 samples, which is one window of 40 frames.
      request_mode = REQUESTS_RANDOM;
      pulse_start(8'd40, 4'd0);
      run_samples(N * 40 * 6 + 40, 100, 1'b1);
      read_back_all();
      in_valid = 1'b0;

      $display("windows closed %0d, close writes %0d, reads served %0d, checked %0d, ignored %0d",
               windows_closed, writes_seen, reads_served, reads_checked, reads_ignored);
      $display("grants withheld without a write %0d, saturations %0d high %0d low",
               grants_withheld, saturated_high, saturated_low);
      $display("close times checked %0d (D_FFT %0d, D_CLOSE %0d from the partition pins), closes after the slot wrap %0d",
               close_times_checked, D_FFT, D_CLOSE, wrapped_closes);
      if (windows_closed < 40)
        fail_check("too few windows closed");
      if (close_times_checked < windows_closed)
        fail_check("too few close times checked");
      if (wrapped_closes == 0)
        fail_check("slot counter never wrapped");
      if (reads_checked < 1000 || reads_ignored == 0)
        fail_check("too few reads checked");
      if (saturated_high == 0 || saturated_low == 0)
        fail_check("saturation not reached");
    end

    march_abort();
    march_reset();
    march_run(expected_fail);

    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
