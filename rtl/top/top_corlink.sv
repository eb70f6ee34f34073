// Corrector link: one pending update, one offer, and the bank rule of the filter.
module top_corlink (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         update_valid,
  input  logic [127:0] update_taps,
  output logic [127:0] cor_taps,
  output logic         cor_valid,
  output logic         cor_bank,
  input  logic         cor_ready,
  input  logic         cor_live_bank,
  output logic         busy,           // update, pending or offer held
  output logic         transfer        // one cycle after each transfer edge
);

  logic         ready_seen;
  logic         live_seen;
  logic         offered;
  logic         pending;
  logic [127:0] pending_taps;
  logic         pending_clk;
  logic         offer_clk;
  logic         offer_load;
  logic         transferred;           // a transfer since reset
  logic         last_bank;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= 1'b0;
      offered    <= 1'b0;
    end else begin
      ready_seen <= cor_ready;
      offered    <= cor_valid;
    end
  end

  always_ff @(posedge clk) begin
    live_seen <= cor_live_bank;
  end

  assign transfer = ready_seen & offered;

  // PENDING UPDATE
  iqt_clkgate u_pending_gate (
    .clk     (clk),
    .en      (update_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_taps <= update_taps;
  end

  always_ff @(posedge clk) begin
    if (rst)
      pending <= 1'b0;
    else
      pending <= update_valid | (pending & ~offer_load);
  end

  // OFFER
  // The transfer is learnt one cycle late from the port registers, so no offer is
  // made in that cycle, when the last bank is not yet updated.
  assign offer_load = pending & ~cor_valid & ~transfer & (~transferred | (live_seen == last_bank));

  iqt_clkgate u_offer_gate (
    .clk     (clk),
    .en      (offer_load),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    cor_taps <= pending_taps;
    cor_bank <= ~live_seen;
  end

  // cor_ready drops the offer at the edge that takes it, through the one gate in
  // front of this register, so the filter never takes the same taps twice.
  always_ff @(posedge clk) begin
    if (rst)
      cor_valid <= 1'b0;
    else
      cor_valid <= offer_load | (cor_valid & ~cor_ready);
  end

  // BANK OF THE LAST TRANSFER
  always_ff @(posedge clk) begin
    if (rst)
      transferred <= 1'b0;
    else if (transfer)
      transferred <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (transfer)
      last_bank <= cor_bank;
  end

  assign busy = update_valid | pending | cor_valid;

endmodule
