// MBIST sequencing across tck, clk_cfg and clk_core, with the engine of the two top SRAMs.
module top_mbist (
  // TAP side
  input  logic        tck,
  input  logic        tap_request,
  input  logic        tap_abort,
  output logic        tap_ack,
  output logic [9:0]  tap_fail,
  output logic [2:0]  tap_state,        // {done, running, refused}

  // configuration side
  input  logic        clk_cfg,
  input  logic        rst_cfg,
  input  logic        core_reset,       // STATUS.core_reset
  output logic        request,          // one clk_cfg cycle per TAP request
  input  logic        grant,
  input  logic        refused,
  output logic        running,
  output logic        done,
  output logic [9:0]  fail,

  // core side
  input  logic        clk_core,
  input  logic        rst_core,
  output logic        run,              // to the partition mbist_start registers
  input  logic [3:0]  carrier_done,
  input  logic [7:0]  carrier_fail,     // {power, cross} of carrier c at 2c
  output logic        bist_sel,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic [63:0] basis_wdata,
  output logic [63:0] history_wdata,
  input  logic [63:0] basis_rdata,
  input  logic [63:0] history_rdata
);

  logic       request_sync;
  logic       request_seen;
  logic       abort_sync;
  logic       cancel;
  logic       complete;
  logic       settling;
  logic [5:0] settle_count;
  logic [4:0] done_core;
  logic [9:0] fail_core;
  logic       top_done;
  logic [1:0] top_fail;

  // REQUEST HANDSHAKE
  iqt_sync u_request_sync (
    .clk (clk_cfg),
    .d   (tap_request),
    .q   (request_sync)
  );

  iqt_sync u_abort_sync (
    .clk (clk_cfg),
    .d   (tap_abort),
    .q   (abort_sync)
  );

  // request_seen follows the request in every cycle, also during reset, so a reset
  // of clk_cfg alone cannot make a rising edge. It is also the acknowledge.
  always_ff @(posedge clk_cfg) begin
    request_seen <= request_sync;
  end

  assign request = request_sync & ~request_seen & ~abort_sync & ~rst_cfg;

  iqt_sync u_ack_sync (
    .clk (tck),
    .d   (request_seen),
    .q   (tap_ack)
  );

  // RUN STATE
  // The fail bits are written when all five engines are done, and done follows 64
  // cycles later, so a TAP capture that sees done also sees the final fail bits.
  assign cancel   = running & (abort_sync | core_reset);
  assign complete = running & ~settling & (&done_core);

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      running      <= 1'b0;
      settling     <= 1'b0;
      settle_count <= 6'd0;
      done         <= 1'b0;
      fail         <= 10'd0;
    end else if (grant || cancel) begin
      running      <= grant;
      settling     <= 1'b0;
      settle_count <= 6'd0;
      done         <= 1'b0;
      fail         <= 10'd0;
    end else if (complete) begin
      settling     <= 1'b1;
      fail         <= fail_core;
    end else if (settling) begin
      settle_count <= settle_count + 6'd1;
      if (settle_count == 6'd63) begin
        settling <= 1'b0;
        running  <= 1'b0;
        done     <= 1'b1;
      end
    end
  end

  // CLK_CORE ENGINES
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      run       <= 1'b0;
      done_core <= 5'd0;
    end else begin
      run       <= running;
      done_core <= {top_done, carrier_done};
    end
  end

  always_ff @(posedge clk_core) begin
    fail_core <= {top_fail, carrier_fail};
  end

  carrier_mbist #(
    .WIDTH_A (64),
    .WIDTH_B (64)
  ) u_engine (
    .clk     (clk_core),
    .rst     (rst_core),
    .run     (run),
    .done    (top_done),
    .fail    (top_fail),
    .sel     (bist_sel),
    .ce      (bist_ce),
    .we      (bist_we),
    .addr    (bist_addr),
    .wdata_a (basis_wdata),
    .wdata_b (history_wdata),
    .rdata_a (basis_rdata),
    .rdata_b (history_rdata)
  );

  // STATUS TO TCK
  iqt_sync #(
    .WIDTH (10)
  ) u_fail_sync (
    .clk (tck),
    .d   (fail),
    .q   (tap_fail)
  );

  iqt_sync #(
    .WIDTH (3)
  ) u_state_sync (
    .clk (tck),
    .d   ({done, running, refused}),
    .q   (tap_state)
  );

endmodule
