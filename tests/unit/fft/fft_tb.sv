// Testbench for carrier_fft and carrier_reorder, driven from a cycle file.

module fft_tb;

  localparam int N        = 8;
  localparam int POS_BITS = $clog2(N);

  logic                clk = 1'b0;
  logic                rst;
  logic                clear;
  logic                adv;
  logic signed [11:0]  in_i;
  logic signed [11:0]  in_q;

  logic                out_valid;
  logic [POS_BITS-1:0] out_pos;
  logic signed [15:0]  out_i;
  logic signed [15:0]  out_q;
  logic                rd_valid;
  logic [POS_BITS-1:0] rd_k;
  logic signed [15:0]  own_i;
  logic signed [15:0]  own_q;
  logic signed [15:0]  sent_i;
  logic signed [15:0]  sent_q;

  // DUT
  // Both units run at their default SUBBANDS. A default other than N breaks the port
  // widths, which Verilator rejects.
  carrier_fft u_fft (
    .clk       (clk),
    .rst       (rst),
    .clear     (clear),
    .scan_en   (1'b0),
    .adv       (adv),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_valid (out_valid),
    .out_pos   (out_pos),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  carrier_reorder u_reorder (
    .clk      (clk),
    .rst      (rst),
    .clear    (clear),
    .scan_en  (1'b0),
    .adv      (adv),
    .in_valid (out_valid),
    .in_pos   (out_pos),
    .in_i     (out_i),
    .in_q     (out_q),
    .rd_valid (rd_valid),
    .rd_k     (rd_k),
    .own_i    (own_i),
    .own_q    (own_q),
    .sent_i   (sent_i),
    .sent_q   (sent_q)
  );

  always #5 clk = !clk;

  // ASSERTIONS
  valid_needs_adv: assert property (@(posedge clk) disable iff (rst) out_valid |-> adv);
  read_needs_write: assert property (@(posedge clk) disable iff (rst) rd_valid |-> out_valid);

  // STIMULUS AND TRACE
  initial begin
    string stimulus_name;
    string trace_name;
    int    stimulus;
    int    trace;
    int    fields;
    int    cycles;
    int    rst_value;
    int    clear_value;
    int    adv_value;
    int    i_value;
    int    q_value;

    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("trace=%s", trace_name))
      $fatal(1, "usage: +stimulus=FILE +trace=FILE");
    stimulus = $fopen(stimulus_name, "r");
    if (stimulus == 0)
      $fatal(1, "cannot open %s", stimulus_name);
    trace = $fopen(trace_name, "w");
    if (trace == 0)
      $fatal(1, "cannot open %s", trace_name);

    rst    = 1'b1;
    clear  = 1'b0;
    adv    = 1'b0;
    in_i   = '0;
    in_q   = '0;
    cycles = 0;

    // Inputs change on the falling edge and the outputs of the cycle are logged just
    // before the next rising edge.
    @(negedge clk);
    forever begin
      fields = $fscanf(stimulus, "%d %d %d %d %d\n", rst_value, clear_value, adv_value, i_value, q_value);
      if (fields != 5)
        break;
      rst   = rst_value[0];
      clear = clear_value[0];
      adv   = adv_value[0];
      in_i  = 12'(i_value);
      in_q  = 12'(q_value);
      #4;
      $fdisplay(trace, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                adv, out_valid, out_pos, out_i, out_q, rd_valid, rd_k, own_i, own_q, sent_i, sent_q);
      cycles++;
      @(negedge clk);
    end

    $fclose(stimulus);
    $fclose(trace);
    $display("fft_tb: %0d cycles", cycles);
    $finish;
  end

endmodule
