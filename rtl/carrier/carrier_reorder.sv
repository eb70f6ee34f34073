// Double-banked reorder buffer from bit-reversed FFT order to own and mirror bin order.
module carrier_reorder #(
  parameter int SUBBANDS = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        clear,
  input  logic                        scan_en,
  input  logic                        adv,
  input  logic                        in_valid,
  input  logic [$clog2(SUBBANDS)-1:0] in_pos,
  input  logic signed [15:0]          in_i,
  input  logic signed [15:0]          in_q,
  output logic                        rd_valid,
  output logic [$clog2(SUBBANDS)-1:0] rd_k,
  output logic signed [15:0]          own_i,
  output logic signed [15:0]          own_q,
  output logic signed [15:0]          sent_i,
  output logic signed [15:0]          sent_q
);

  localparam int N        = SUBBANDS;
  localparam int POS_BITS = $clog2(N);
  localparam int WORDS    = 2 * N;

  logic                  write;
  logic                  frame_end;
  logic                  bank;       // bank taking the current frame
  logic                  primed;     // a whole frame has been written
  logic [POS_BITS-1:0]   bin;
  logic [POS_BITS-1:0]   mirror;
  logic [POS_BITS:0]     write_addr;
  logic [POS_BITS:0]     own_addr;
  logic [POS_BITS:0]     sent_addr;
  logic [31:0]           store [WORDS];

  // BANK CONTROL
  assign write     = adv & in_valid;
  assign frame_end = write & (in_pos == POS_BITS'(N - 1));

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      bank   <= 1'b0;
      primed <= 1'b0;
    end else if (frame_end) begin
      bank   <= !bank;
      primed <= 1'b1;
    end
  end

  // WRITE PORT
  always_comb begin
    for (int b = 0; b < POS_BITS; b++)
      bin[b] = in_pos[POS_BITS-1-b];
  end

  assign write_addr = {bank, bin};

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic        word_clk;
    logic [31:0] word;

    iqt_clkgate u_word_gate (
      .clk     (clk),
      .en      (write && write_addr == (POS_BITS+1)'(w)),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= {in_i, in_q};
    end

    assign store[w] = word;
  end

  // READ PORTS
  assign mirror    = -in_pos;
  assign own_addr  = {!bank, in_pos};
  assign sent_addr = {!bank, mirror};

  assign {own_i, own_q}   = store[own_addr];
  assign {sent_i, sent_q} = store[sent_addr];

  assign rd_valid = write & primed;
  assign rd_k     = in_pos;

endmodule
