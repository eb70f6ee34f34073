// Reset synchronizer: asynchronous assertion, synchronous release.
module iqt_rstsync (
  input  logic clk,
  input  logic rst_n_in,   // port reset, active low
  input  logic test_mode,
  output logic rst         // synchronized reset, active high
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The tester drives the reset port directly in test mode.
  assign rst = test_mode ? ~rst_n_in : ~stage2;

endmodule
