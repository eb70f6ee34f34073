// AXI4-Lite slave with the register map, the SRAM windows and the MBIST grant.
module top_axi (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  // configuration
  output logic        enable,
  output logic [7:0]  map,
  output logic [7:0]  window,
  output logic [3:0]  shift,
  output logic [4:0]  hist,
  output logic [31:0] edge_limit,

  // core state and events (clk_core registers)
  input  logic        core_rst,
  output logic        core_reset,       // STATUS.core_reset
  input  logic        busy,
  input  logic        count_clear,
  input  logic        count_job,
  input  logic        count_update,
  input  logic        count_fail,
  input  logic        set_pair_err,
  input  logic        set_edge_err,
  input  logic        set_zero_den,
  input  logic [3:0]  set_align_err,

  // SRAM window
  output logic        win_request,
  output logic        win_sel,          // 0 basis, 1 history
  output logic        win_we,
  output logic [7:0]  win_addr,
  output logic [63:0] win_wdata,
  output logic        win_upper,
  input  logic        win_done,
  input  logic        win_hold,
  input  logic [31:0] win_data,

  // MBIST
  input  logic        mbist_request,
  output logic        mbist_grant,
  output logic        mbist_refused,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic [9:0]  mbist_fail
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [3:0] REG_ID       = 4'd0;
  localparam logic [3:0] REG_CTRL     = 4'd1;
  localparam logic [3:0] REG_STATUS   = 4'd2;
  localparam logic [3:0] REG_IRQ_MASK = 4'd3;
  localparam logic [3:0] REG_MAP      = 4'd4;
  localparam logic [3:0] REG_WINDOW   = 4'd5;
  localparam logic [3:0] REG_SHIFT    = 4'd6;
  localparam logic [3:0] REG_HIST     = 4'd7;
  localparam logic [3:0] REG_EDGE     = 4'd8;
  localparam logic [3:0] REG_JOBS     = 4'd9;
  localparam logic [3:0] REG_UPDATES  = 4'd10;
  localparam logic [3:0] REG_FAILS    = 4'd11;
  localparam logic [3:0] REG_MBIST    = 4'd12;

  localparam logic [31:0] ID_VALUE = 32'h4951_5401;

  // Sticky bits in STATUS[11:8] and STATUS[6:4] order: align_err[3:0], zero_den, edge_err, pair_err.
  logic [6:0]  sticky;
  logic [6:0]  irq_mask;
  logic [10:0] event_seen;
  logic [31:0] jobs;
  logic [31:0] updates;
  logic [31:0] fails;
  logic        basis_stale;
  logic        window_blocked;

  logic        aw_full;
  logic [15:0] aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_full;
  logic [15:0] ar_addr;

  logic        write_go;
  logic        read_go;
  logic        write_register;
  logic        write_basis;
  logic        write_ok;
  logic        config_locked;
  logic        map_involution;
  logic        enable_on;
  logic        staging_load;
  logic        window_write;
  logic        read_register;
  logic        read_window;
  logic [31:0] read_value;
  logic        read_ok;
  logic        window_start;
  logic        window_active;
  logic        window_raise;
  logic        window_abort;
  logic        window_finish;
  logic        window_clk;
  logic [31:0] staging;
  logic        staging_clk;

  // CORE STATE
  always_ff @(posedge clk) begin
    core_reset <= core_rst;
  end

  // Each core event is high for two clk_core cycles and is therefore seen here
  // in exactly one cycle.
  always_ff @(posedge clk) begin
    if (rst)
      event_seen <= 11'd0;
    else
      event_seen <= {set_align_err, set_zero_den, set_edge_err, set_pair_err,
                     count_fail, count_update, count_job, count_clear};
  end

  // AXI CHANNELS
  assign s_axi_awready = ~rst & ~aw_full;
  assign s_axi_wready  = ~rst & ~w_full;
  assign s_axi_arready = ~rst & ~ar_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_full <= 1'b0;
      w_full  <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready)
        aw_full <= 1'b1;
      else if (write_go)
        aw_full <= 1'b0;

      if (s_axi_wvalid && s_axi_wready)
        w_full <= 1'b1;
      else if (write_go)
        w_full <= 1'b0;

      if (s_axi_arvalid && s_axi_arready)
        ar_full <= 1'b1;
      else if (read_go)
        ar_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_awvalid && s_axi_awready)
      aw_addr <= s_axi_awaddr;
    if (s_axi_wvalid && s_axi_wready) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (s_axi_arvalid && s_axi_arready)
      ar_addr <= s_axi_araddr;
  end

  // A write that is ready goes ahead of a read in the same cycle.
  assign write_go = aw_full & w_full & ~s_axi_bvalid & ~window_active;
  assign read_go  = ar_full & ~s_axi_rvalid & ~window_active & ~write_go;

  // WRITE DECODE
  always_comb begin
    map_involution = 1'b1;
    for (int c = 0; c < 4; c++) begin
      if (w_data[2*w_data[2*c +: 2] +: 2] != 2'(c))
        map_involution = 1'b0;
    end
  end

  assign config_locked  = enable | busy;
  assign window_blocked = core_reset | mbist_running;
  assign write_register = aw_addr[15:6] == 10'd0 && aw_addr[1:0] == 2'd0;
  assign write_basis    = aw_addr[15:11] == 5'b00010 && aw_addr[1:0] == 2'd0 && !config_locked && !window_blocked;

  always_comb begin
    write_ok = 1'b0;
    if (write_register) begin
      case (aw_addr[5:2])
        REG_CTRL:     write_ok = ~w_data[0] | ~(busy | mbist_running | basis_stale);
        REG_STATUS:   write_ok = 1'b1;
        REG_IRQ_MASK: write_ok = 1'b1;
        REG_MAP:      write_ok = ~config_locked & map_involution;
        REG_WINDOW:   write_ok = ~config_locked & (w_data[7:0] >= 8'd32);
        REG_SHIFT:    write_ok = ~config_locked;
        REG_HIST:     write_ok = ~config_locked & (w_data[4:0] != 5'd0) & (w_data[4:0] <= 5'd30);
        REG_EDGE:     write_ok = ~config_locked;
        default:      write_ok = 1'b0;
      endcase
    end
    write_ok = write_ok & (&w_strb);
  end

  assign enable_on    = write_go & write_ok & (aw_addr[5:2] == REG_CTRL) & w_data[0];
  assign staging_load = write_go & write_basis & (&w_strb) & ~aw_addr[2];
  assign window_write = write_go & write_basis & (&w_strb) & aw_addr[2];

  // MBIST GRANT
  // The grant and an accepted write of enable = 1 are decided here in the same
  // cycle, and the write wins.
  assign mbist_grant = mbist_request & ~enable & ~busy & ~mbist_running & ~core_reset & ~enable_on;

  always_ff @(posedge clk) begin
    if (rst)
      mbist_refused <= 1'b0;
    else if (mbist_request)
      mbist_refused <= ~mbist_grant;
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      enable     <= 1'b0;
      irq_mask   <= 7'd0;
      map        <= 8'h1B;
      window     <= 8'd32;
      shift      <= 4'd4;
      hist       <= 5'd4;
      edge_limit <= 32'h0400_0000;
    end else if (write_go && write_ok) begin
      case (aw_addr[5:2])
        REG_CTRL:     enable     <= w_data[0];
        REG_IRQ_MASK: irq_mask   <= {w_data[11:8], w_data[6:4]};
        REG_MAP:      map        <= w_data[7:0];
        REG_WINDOW:   window     <= w_data[7:0];
        REG_SHIFT:    shift      <= w_data[3:0];
        REG_HIST:     hist       <= w_data[4:0];
        REG_EDGE:     edge_limit <= w_data;
        default:      ;
      endcase
    end
  end

  // A set from the core wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (rst)
      sticky <= 7'd0;
    else if (write_go && write_ok && aw_addr[5:2] == REG_STATUS)
      sticky <= (sticky & ~{w_data[11:8], w_data[6:4]}) | event_seen[10:4];
    else
      sticky <= sticky | event_seen[10:4];
  end

  always_ff @(posedge clk) begin
    if (rst)
      irq <= 1'b0;
    else
      irq <= |(sticky & irq_mask);
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst || event_seen[0]) begin
      jobs    <= 32'd0;
      updates <= 32'd0;
      fails   <= 32'd0;
    end else begin
      if (event_seen[1])
        jobs <= jobs + 32'd1;
      if (event_seen[2])
        updates <= updates + 32'd1;
      if (event_seen[3])
        fails <= fails + 32'd1;
    end
  end

  // BASIS STAGING
  iqt_clkgate u_staging_gate (
    .clk     (clk),
    .en      (staging_load),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= w_data;
  end

  // READ DECODE
  assign read_register = ar_addr[15:6] == 10'd0 && ar_addr[1:0] == 2'd0 && ar_addr[5:2] <= REG_MBIST;
  assign read_window   = (ar_addr[15:11] == 5'b00010 || ar_addr[15:11] == 5'b00100) && ar_addr[1:0] == 2'd0;
  assign read_ok       = read_register | (read_window & ~window_blocked);

  always_comb begin
    case (ar_addr[5:2])
      REG_ID:       read_value = ID_VALUE;
      REG_CTRL:     read_value = {31'd0, enable};
      REG_STATUS:   read_value = {20'd0, sticky[6:3], 1'b0, sticky[2:0], basis_stale, mbist_running, core_reset, busy};
      REG_IRQ_MASK: read_value = {20'd0, irq_mask[6:3], 1'b0, irq_mask[2:0], 4'd0};
      REG_MAP:      read_value = {24'd0, map};
      REG_WINDOW:   read_value = {24'd0, window};
      REG_SHIFT:    read_value = {28'd0, shift};
      REG_HIST:     read_value = {27'd0, hist};
      REG_EDGE:     read_value = edge_limit;
      REG_JOBS:     read_value = jobs;
      REG_UPDATES:  read_value = updates;
      REG_FAILS:    read_value = fails;
      REG_MBIST:    read_value = {13'd0, mbist_refused, mbist_running, mbist_done, 6'd0, mbist_fail};
      default:      read_value = 32'd0;
    endcase
  end

  // SRAM WINDOW
  // From the grant onwards the collars own the SRAMs, so an access in flight ends
  // with SLVERR as it does in a core reset.
  assign window_start  = window_write | (read_go & read_window & ~window_blocked);
  assign window_raise  = window_active & ~win_request & ~win_hold & ~window_blocked;
  assign window_abort  = window_active & window_blocked;
  assign window_finish = window_active & win_request & win_done & ~window_blocked;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_active <= 1'b0;
      win_request   <= 1'b0;
    end else if (window_start) begin
      window_active <= 1'b1;
    end else if (window_abort || window_finish) begin
      window_active <= 1'b0;
      win_request   <= 1'b0;
    end else if (window_raise) begin
      win_request   <= 1'b1;
    end
  end

  iqt_clkgate u_window_gate (
    .clk     (clk),
    .en      (window_start),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    win_we    <= write_go;
    win_sel   <= write_go ? 1'b0 : ar_addr[13];
    win_addr  <= write_go ? aw_addr[10:3] : ar_addr[10:3];
    win_upper <= ar_addr[2];
    win_wdata <= {w_data, staging};
  end

  // basis_stale resets to 1, so the basis is written again after every reset of clk_cfg.
  always_ff @(posedge clk) begin
    if (rst)
      basis_stale <= 1'b1;
    else if (mbist_grant)
      basis_stale <= 1'b1;
    else if (window_finish && win_we && win_addr == 8'd255)
      basis_stale <= 1'b0;
  end

  // RESPONSES
  always_ff @(posedge clk) begin
    if (rst) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      if (write_go && !window_write)
        s_axi_bvalid <= 1'b1;
      else if ((window_finish || window_abort) && win_we)
        s_axi_bvalid <= 1'b1;
      else if (s_axi_bready)
        s_axi_bvalid <= 1'b0;

      if (read_go && !(read_window && !window_blocked))
        s_axi_rvalid <= 1'b1;
      else if ((window_finish || window_abort) && !win_we)
        s_axi_rvalid <= 1'b1;
      else if (s_axi_rready)
        s_axi_rvalid <= 1'b0;
    end
  end

  // The responses are reset as well, so that no control output is unknown after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      s_axi_bresp <= OKAY;
      s_axi_rresp <= OKAY;
    end else begin
      if (write_go && !window_write)
        s_axi_bresp <= (write_ok || staging_load) ? OKAY : SLVERR;
      else if ((window_finish || window_abort) && win_we)
        s_axi_bresp <= window_finish ? OKAY : SLVERR;

      if (read_go && !(read_window && !window_blocked))
        s_axi_rresp <= read_ok ? OKAY : SLVERR;
      else if ((window_finish || window_abort) && !win_we)
        s_axi_rresp <= window_finish ? OKAY : SLVERR;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go && !(read_window && !window_blocked))
      s_axi_rdata <= read_register ? read_value : 32'd0;
    else if ((window_finish || window_abort) && !win_we)
      s_axi_rdata <= window_finish ? win_data : 32'd0;
  end

endmodule
