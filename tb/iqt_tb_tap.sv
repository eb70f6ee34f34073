`timescale 1ns/1ps

module iqt_tb_tap (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  int   failures = 0;
  event dr_exit;                  // Exit1-DR entered, Update-DR acts 60 ns later

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  function automatic void fail(string text);
    failures++;
    $display("[%t] ERROR tap: %s", $realtime, text);
  endfunction

  // One tck cycle: TMS and TDI change on the falling edge, TDO is taken on the rising edge.
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic idle(input int cycles);
    logic unused;
    repeat (cycles)
      step(1'b0, 1'b0, unused);
  endtask

  // Test-Logic-Reset by TMS, then Run-Test/Idle
  task automatic reset_by_tms();
    logic unused;
    repeat (5)
      step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic perform_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    logic out_bit;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      step(bit_index == 3, code[bit_index], out_bit);
      captured[bit_index] = out_bit;
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // The IR scan through Exit1-IR and Pause-IR after the capture and half way through the
  // shift, leaving through Pause-IR and Exit2-IR into Update-IR.
  task automatic perform_ir_paused(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    logic out_bit;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      step(bit_index == 1 || bit_index == 3, code[bit_index], out_bit);
      captured[bit_index] = out_bit;
      if (bit_index == 1) begin
        step(1'b0, 1'b0, unused);
        step(1'b1, 1'b0, unused);
        step(1'b0, 1'b0, unused);
      end
    end
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Capture-IR straight to Exit1-IR and Update-IR, which loads the capture value
  task automatic perform_ir_empty();
    logic unused;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic perform_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    logic out_bit;
    data_out = '0;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      step(bit_index == length - 1, data_in[bit_index], out_bit);
      data_out[bit_index] = out_bit;
    end
    -> dr_exit;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // The same scan through Exit1-DR, Pause-DR and Exit2-DR after the capture and again
  // half way through the shift, as a tester that stalls its vector stream would do it.
  task automatic perform_dr_paused(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    logic out_bit;
    data_out = '0;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      step(bit_index == length / 2 || bit_index == length - 1, data_in[bit_index], out_bit);
      data_out[bit_index] = out_bit;
      if (bit_index == length / 2) begin
        step(1'b0, 1'b0, unused);
        step(1'b1, 1'b0, unused);
        step(1'b0, 1'b0, unused);
      end
    end
    -> dr_exit;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Capture-DR straight to Exit1-DR and Update-DR, with nothing shifted
  task automatic perform_dr_empty();
    logic unused;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // REQUESTS
  // Callers only post a scan, so that the scan code exists once.
  bit          scan_pending = 0;
  bit          scan_instruction;
  bit          scan_paused;
  int          scan_length;
  logic [63:0] scan_in;
  logic [63:0] scan_out;

  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    wait (!scan_pending);
    scan_instruction = 1;
    scan_paused      = 0;
    scan_length      = 4;
    scan_in          = {60'h0, code};
    scan_pending     = 1;
    wait (!scan_pending);
    captured = scan_out[3:0];
  endtask

  task automatic scan_ir_paused(input logic [3:0] code, output logic [3:0] captured);
    wait (!scan_pending);
    scan_instruction = 1;
    scan_paused      = 1;
    scan_length      = 4;
    scan_in          = {60'h0, code};
    scan_pending     = 1;
    wait (!scan_pending);
    captured = scan_out[3:0];
  endtask

  task automatic scan_ir_empty();
    wait (!scan_pending);
    scan_instruction = 1;
    scan_paused      = 0;
    scan_length      = 0;
    scan_pending     = 1;
    wait (!scan_pending);
  endtask

  task automatic scan_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    wait (!scan_pending);
    scan_instruction = 0;
    scan_paused      = 0;
    scan_length      = length;
    scan_in          = data_in;
    scan_pending     = 1;
    wait (!scan_pending);
    data_out = scan_out;
  endtask

  task automatic scan_dr_paused(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    wait (!scan_pending);
    scan_instruction = 0;
    scan_paused      = 1;
    scan_length      = length;
    scan_in          = data_in;
    scan_pending     = 1;
    wait (!scan_pending);
    data_out = scan_out;
  endtask

  initial begin
    logic [3:0] captured;
    forever begin
      wait (scan_pending);
      if (scan_instruction && scan_length == 0) begin
        perform_ir_empty();
        scan_out = '0;
      end else if (scan_instruction && scan_paused) begin
        perform_ir_paused(scan_in[3:0], captured);
        scan_out = {60'h0, captured};
      end else if (scan_instruction) begin
        perform_ir(scan_in[3:0], captured);
        scan_out = {60'h0, captured};
      end else if (scan_length == 0) begin
        perform_dr_empty();
        scan_out = '0;
      end else if (scan_paused) begin
        perform_dr_paused(scan_length, scan_in, scan_out);
      end else begin
        perform_dr(scan_length, scan_in, scan_out);
      end
      scan_pending = 0;
    end
  end

endmodule
