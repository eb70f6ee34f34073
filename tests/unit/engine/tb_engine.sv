`timescale 1ns / 1ps

module tb_engine;

  localparam int MAX_WINDOWS = 128;

  // CLOCK AND CYCLE COUNT
  logic clk = 1'b0;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic         rst;
  logic         start;
  logic         enable;
  logic [7:0]   cfg_map;
  logic [4:0]   cfg_hist;
  logic [31:0]  cfg_edge;
  logic         win_done_q;
  logic [4:0]   win_slot_q;
  logic [3:0]   st_gnt_q;
  logic [3:0]   st_rvalid_q;
  logic [383:0] st_rdata_q;
  logic         st_req;
  logic [7:0]   st_addr;
  logic         job_busy;
  logic         job_done;
  logic         job_pass;
  logic         job_pair_err;
  logic         job_edge_err;
  logic         job_zero_den;
  logic         upd_valid;
  logic [127:0] upd_taps;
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
  logic         win_req;
  logic         win_sel;
  logic         win_we;
  logic [7:0]   win_addr;
  logic [63:0]  win_wdata;
  logic         win_ack;
  logic [63:0]  win_rdata;

  top_engine u_engine (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .start        (start),
    .enable       (enable),
    .cfg_map      (cfg_map),
    .cfg_hist     (cfg_hist),
    .cfg_edge     (cfg_edge),
    .win_done     (win_done_q),
    .win_slot     (win_slot_q),
    .st_gnt       (st_gnt_q),
    .st_rvalid    (st_rvalid_q),
    .st_rdata     (st_rdata_q),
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

  iqt_sram256x64 u_basis (
    .clk        (clk),
    .ce         (bas_ce),
    .we         (bas_we),
    .addr       (bas_addr),
    .wdata      (bas_wdata),
    .bist_sel   (1'b0),
    .bist_ce    (1'b0),
    .bist_we    (1'b0),
    .bist_addr  (8'd0),
    .bist_wdata (64'd0),
    .rdata      (bas_rdata)
  );

  iqt_sram256x64 u_history (
    .clk        (clk),
    .ce         (his_ce),
    .we         (his_we),
    .addr       (his_addr),
    .wdata      (his_wdata),
    .bist_sel   (1'b0),
    .bist_ce    (1'b0),
    .bist_we    (1'b0),
    .bist_addr  (8'd0),
    .bist_wdata (64'd0),
    .rdata      (his_rdata)
  );

  // STIMULUS FILES
  string       out_dir;
  int          trace;
  int          errors = 0;
  logic [63:0] basis [256];
  logic [95:0] window_data [MAX_WINDOWS * 32];

  task automatic fail(input string text);
    errors++;
    $fdisplay(trace, "F %0d %s", cycle, text);
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // PARTITION STATISTICS PORTS
  // The four partitions run in lockstep, so one model drives all four ports. A planned
  // window-close write at cycle t drops st_gnt at t - 2, as the partition does.
  logic [95:0] stats [4][256];
  logic [63:0] write_plan;         // by cycle mod 64
  logic [2:0]  write_bin [64];
  int          write_window;
  logic [4:0]  write_slot;
  logic        gnt_part;
  logic [1:0]  gnt_history;        // [0] one cycle ago, [1] two cycles ago
  logic        win_done_part;
  logic [4:0]  win_slot_part;
  logic [2:0]  read_valid;
  logic [2:0][383:0] read_data;

  assign gnt_part = !write_plan[(cycle + 2) % 64];

  always @(posedge clk) begin
    gnt_history <= {gnt_history[0], gnt_part};
    st_gnt_q    <= {4{gnt_part}};
    win_done_q  <= win_done_part;
    win_slot_q  <= win_slot_part;

    if (write_plan[cycle % 64]) begin
      for (int c = 0; c < 4; c++)
        stats[c][{write_slot, write_bin[cycle % 64]}] <= window_data[32 * write_window + 8 * c + write_bin[cycle % 64]];
      write_plan[cycle % 64] <= 1'b0;
    end

    read_valid[0] <= 1'b0;
    if (st_req && !rst) begin
      if (!gnt_history[1])
        fail($sformatf("statistics request at %02x without grant", st_addr));
      else if (write_plan[cycle % 64])
        fail("statistics request in a write cycle");
      else
        read_valid[0] <= 1'b1;
      for (int c = 0; c < 4; c++)
        read_data[0][96*c +: 96] <= stats[c][st_addr];
    end
    read_valid[2:1] <= read_valid[1:0];
    read_data[2:1]  <= read_data[1:0];
    st_rvalid_q     <= {4{read_valid[2]}};
    st_rdata_q      <= read_data[2];
  end

  // Bins close one per cycle with random gaps, as the bins of the last frame do.
  task automatic close_window(input int global_window, input int slot);
    int when;
    int last;
    when = cycle + 2;
    write_window = global_window;
    write_slot   = 5'(slot);
    for (int k = 0; k < 8; k++) begin
      write_bin[when % 64]  = 3'(k);
      write_plan[when % 64] = 1'b1;
      last = when;
      when += 1 + (($urandom % 5 == 0) ? $urandom % 3 : 0);
    end
    while (cycle <= last)
      @(negedge clk);
    win_slot_part = 5'(slot);
    win_done_part = 1'b1;
    @(negedge clk);
    win_done_part = 1'b0;
  endtask

  // MONITORS
  logic [63:0] history_now [256];
  logic [63:0] history_before [256];
  int          history_cycle [256];
  bit          history_written [256];
  logic        busy_seen = 1'b0;

  always @(negedge clk) begin
    if (!rst) begin
      if (win_done_q)
        $fdisplay(trace, "W %0d %0d", cycle, win_slot_q);
      if (job_busy && !busy_seen)
        $fdisplay(trace, "B %0d", cycle);
      busy_seen <= job_busy;
      if (his_ce && his_we) begin
        $fdisplay(trace, "H %0d %02x %016x", cycle, his_addr, his_wdata);
        history_before[his_addr]  = history_now[his_addr];
        history_now[his_addr]     = his_wdata;
        history_cycle[his_addr]   = cycle;
        history_written[his_addr] = 1'b1;
      end
      if (job_done) begin
        $fdisplay(trace, "D %0d %0d %0d %0d %0d", cycle, job_pass, job_pair_err, job_edge_err, job_zero_den);
        // The taps keep only the top bits of the sums, so the exact accumulators are
        // compared as well.
        $fdisplay(trace, "A %0d %0168x", cycle, u_engine.u_project.acc);
      end
      if (upd_valid)
        $fdisplay(trace, "U %0d %032x", cycle, upd_taps);
      if (upd_valid && !job_done)
        fail("upd_valid without job_done");
      if (bas_ce && bas_we && job_busy)
        fail("basis write while busy");
    end
  end

  // WINDOW ACCESS
  // The projection holds the basis for a whole pair of points, so a basis access may
  // wait up to a job's length. History accesses wait for one write cycle at most.
  int basis_wait_max = 0;

  task automatic window_access(input logic sel, input logic we, input logic [7:0] addr,
                               input logic [63:0] wdata, output logic [63:0] rdata,
                               output int request_cycle);
    int waited;
    int limit;
    limit = sel ? 40 : 330;
    @(negedge clk);
    win_req       = 1'b1;
    win_sel       = sel;
    win_we        = we;
    win_addr      = addr;
    win_wdata     = wdata;
    request_cycle = cycle;
    @(negedge clk);
    win_req = 1'b0;
    waited  = 1;
    while (!win_ack) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("window access to %02x not acknowledged within %0d cycles", addr, limit));
        break;
      end
    end
    if (!sel && waited > basis_wait_max)
      basis_wait_max = waited;
    rdata = win_rdata;
  endtask

  task automatic check_history_read(input logic [7:0] addr, input logic [63:0] data,
                                    input int request_cycle);
    bit ok;
    ok = data === history_now[addr];
    if (history_cycle[addr] > request_cycle)
      ok = ok || data === history_before[addr];
    if (!ok)
      fail($sformatf("history window read %02x: %016x, expected %016x", addr, data, history_now[addr]));
    $fdisplay(trace, "R %0d %02x", cycle, addr);
  endtask

  bit traffic_on = 1'b0;

  // Random window reads while jobs run, including history reads issued in the cycle
  // of the engine's write to the same word.
  initial begin
    logic [63:0] data;
    logic [7:0]  addr;
    int          request_cycle;
    wait (traffic_on);
    while (traffic_on) begin
      repeat (5 + $urandom % 40) @(negedge clk);
      case ($urandom % 3)
        0: begin
          addr = 8'($urandom);
          window_access(1'b0, 1'b0, addr, 64'd0, data, request_cycle);
          if (data !== basis[addr])
            fail($sformatf("basis window read %02x: %016x, expected %016x", addr, data, basis[addr]));
          $fdisplay(trace, "R %0d %02x", cycle, addr);
        end
        1: begin
          addr = 8'($urandom);
          if (history_written[addr]) begin
            window_access(1'b1, 1'b0, addr, 64'd0, data, request_cycle);
            check_history_read(addr, data, request_cycle);
          end
        end
        default: begin
          // Wait for an engine write and request the same word in that cycle.
          int waited;
          waited = 0;
          while (!(his_ce && his_we) && waited < 400 && traffic_on) begin
            @(negedge clk);
            waited++;
          end
          if (his_ce && his_we) begin
            addr          = his_addr;
            win_req       = 1'b1;
            win_sel       = 1'b1;
            win_we        = 1'b0;
            win_addr      = addr;
            request_cycle = cycle;
            @(negedge clk);
            win_req = 1'b0;
            waited  = 1;
            while (!win_ack && waited <= 40) begin
              @(negedge clk);
              waited++;
            end
            if (!win_ack)
              fail($sformatf("history read %02x not acknowledged within 40 cycles", addr));
            else if (win_rdata !== history_now[addr])
              fail($sformatf("history read in write cycle %02x: %016x, expected new word %016x",
                             addr, win_rdata, history_now[addr]));
            $fdisplay(trace, "R %0d %02x", cycle, addr);
          end
        end
      endcase
    end
  end

  // RUN SEQUENCE
  initial begin
    int          runs;
    int          window_base;
    int          file;
    int          count;
    int          map_value;
    int          hist;
    int          edge_limit;
    int          period;
    int          windows;
    int          request_cycle;
    logic [63:0] data;

    if (!$value$plusargs("out=%s", out_dir)) begin
      $display("ERROR no +out directory");
      $fatal(1);
    end
    trace = $fopen({out_dir, "/trace.txt"}, "w");
    $readmemh({out_dir, "/basis.hex"}, basis);
    $readmemh({out_dir, "/windows.hex"}, window_data);

    rst           = 1'b1;
    start         = 1'b0;
    enable        = 1'b0;
    win_req       = 1'b0;
    win_sel       = 1'b0;
    win_we        = 1'b0;
    win_addr      = '0;
    win_wdata     = '0;
    cfg_map       = 8'h1B;
    cfg_hist      = 5'd4;
    cfg_edge      = 32'h0400_0000;
    win_done_part = 1'b0;
    win_slot_part = '0;
    write_plan    = '0;
    read_valid    = '0;
    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    for (int a = 0; a < 256; a++)
      window_access(1'b0, 1'b1, 8'(a), basis[a], data, request_cycle);
    for (int a = 0; a < 256; a += 37) begin
      window_access(1'b0, 1'b0, 8'(a), 64'd0, data, request_cycle);
      if (data !== basis[a])
        fail($sformatf("basis readback %02x: %016x", a, data));
    end
    traffic_on = 1'b1;

    file = $fopen({out_dir, "/runs.txt"}, "r");
    window_base = 0;
    runs = 0;
    while (!$feof(file)) begin
      count = $fscanf(file, "%h %d %h %d %d\n", map_value, hist, edge_limit, period, windows);
      if (count != 5)
        break;
      wait (!job_busy);
      @(negedge clk);
      cfg_map  = 8'(map_value);
      cfg_hist = 5'(hist);
      cfg_edge = 32'(edge_limit);
      start    = 1'b1;
      enable   = 1'b1;
      $fdisplay(trace, "X %0d", cycle);
      $fdisplay(trace, "E %0d 1", cycle);
      @(negedge clk);
      start = 1'b0;
      for (int w = 0; w < windows; w++) begin
        repeat (period - 20) @(negedge clk);
        close_window(window_base + w, w % 32);
      end
      repeat (800) @(negedge clk);
      enable = 1'b0;
      $fdisplay(trace, "E %0d 0", cycle);
      wait (!job_busy);
      repeat (20) @(negedge clk);
      window_base += windows;
      runs++;
    end
    $fclose(file);

    traffic_on = 1'b0;
    repeat (100) @(negedge clk);
    $fdisplay(trace, "END %0d", cycle);
    $fclose(trace);
    $display("tb_engine: longest basis window access %0d cycles", basis_wait_max);
    $display("tb_engine: %0d runs, %0d cycles, %0d bench errors", runs, cycle, errors);
    $finish;
  end

endmodule
