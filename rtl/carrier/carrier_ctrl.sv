// Frame and window counting at the reorder read port, and the exchange marker check.
module carrier_ctrl #(
  parameter  int SUBBANDS  = 8,
  localparam int BIN_BITS  = $clog2(SUBBANDS),
  localparam int SLOT_BITS = 8 - BIN_BITS
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 start,
  input  logic [7:0]           cfg_win_frames,

  // READ PORT
  input  logic                 read_valid,
  input  logic [BIN_BITS-1:0]  read_k,
  output logic                 read_first,
  output logic                 read_last,
  output logic                 read_window_first,
  output logic [SLOT_BITS-1:0] close_slot,

  // MARKERS AT S5
  input  logic                 own_valid,
  input  logic                 own_first,
  input  logic                 own_last,
  input  logic                 received_valid,
  input  logic                 received_first,
  input  logic                 received_last,
  output logic                 align_err
);

  logic [7:0]           frame;
  logic [SLOT_BITS-1:0] slot;
  logic                 frame_end;
  logic                 mismatch;

  // MARKERS
  assign read_first        = read_k == '0;
  assign read_last         = frame == cfg_win_frames - 8'd1;
  assign read_window_first = frame == 8'd0;
  assign frame_end         = read_valid & (read_k == BIN_BITS'(SUBBANDS - 1));

  // FRAME AND WINDOW COUNTERS
  always_ff @(posedge clk) begin
    if (rst || start) begin
      frame <= 8'd0;
      slot  <= '0;
    end else if (frame_end) begin
      if (read_last) begin
        frame <= 8'd0;
        slot  <= slot + 1'b1;
      end else begin
        frame <= frame + 8'd1;
      end
    end
  end

  // The window counter moves on before the closing frame reaches the SRAMs, so the write
  // takes its slot from this copy. Bin N - 1 is written ten cycles after its read, and
  // the copy changes again (W - 1) N + 1 read steps after that read at the earliest.
  // Every legal window (W of 32 or more) leaves a wide margin at any N.
  always_ff @(posedge clk) begin
    if (read_valid && read_last)
      close_slot <= slot;
  end

  // MARKER CHECK
  assign mismatch = (own_valid != received_valid)
                  | (own_valid & ((own_first != received_first) | (own_last != received_last)));

  always_ff @(posedge clk) begin
    if (rst || start)
      align_err <= 1'b0;
    else if (mismatch)
      align_err <= 1'b1;
  end

endmodule
